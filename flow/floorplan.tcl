source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/$partition.lef
}

# netlist and constraints
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
  pnr_linked
}

# kept cells
# the inverters beside the S register and the zero test of its upper bits
# stand as the RTL instantiates them for revision B's floor, so that timing
# repair neither removes nor resizes them
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*.u_inverter.u_inv} [$inst getName]] || [string match {*u_high_test.u_nand} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept [$inst getName]
  }
}
puts "kept cells: [llength $kept]"

# outline
# rows fill the die, but for the row_inset that a level keeps at its north
# and south edges
if {![info exists row_inset]} {
  set row_inset 0.0
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each slot names a master, a lower left corner and an orientation; a slot on
# the west or east edge instead turns the memory's pins, which are on its left
# edge, towards the core
proc place_slots {slots halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set placed {}
  foreach master [lsort -unique [lmap slot $slots {lindex $slot 0}]] {
    set instances [instances_of $master]
    set own [lsearch -all -inline -index 0 $slots $master]
    if {[llength $instances] != [llength $own]} {
      error "[llength $instances] instances of $master for [llength $own] slots"
    }
    foreach inst $instances slot $own {
      lassign $slot - x y orient
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      switch $x {
        west {set x 0.0; set orient MY}
        east {set x [expr {$::die_width - $width}]; set orient R0}
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      odb::dbBox_create $inst $halo $halo $halo $halo
      lappend placed $inst
    }
  }
  return $placed
}

# partitions
if {$partitions ne {}} {
  place_slots $partition_slots $partition_halo
}

# memories
# memory pins lie on the M4 grid from the memory's origin, so y snaps to
# 0.048 um
set slots {}
foreach slot $macro_slots {
  lassign $slot master x y orient
  lappend slots [list $master $x [expr {0.048 * ceil(($y + $row_inset) / 0.048 - 1e-6)}] $orient]
}
set end_cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
foreach inst [place_slots $slots $macro_halo] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]

  # hold buffers
  # the band in front of the pins, clear of the end caps of its rows, is kept
  # half empty for the hold repair at the memory inputs
  set orient [$inst getOrient]
  set pin_x [expr {$orient eq "R0" ? [$box xMin] - $halo - 2 * $end_cap : [$box xMax] + $halo + 2 * $end_cap}]
  set band [expr {round($hold_band * $dbu)}]
  set band_x [expr {$orient eq "R0" ? $pin_x - $band : $pin_x + $band}]
  create_blockage -max_density 50 -region [list \
    [expr {min($pin_x, $band_x) / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {max($pin_x, $band_x) / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

  # pin access
  # a memory's M4 supply rails end 24 nm inside its pins, so a via dropped
  # onto a pin shorts its landing to a rail; where a level asks, V4 is
  # blocked over the pin edge and the pins are reached along M4 only
  if {[info exists pin_edge_via_block] && $pin_edge_via_block > 0} {
    set depth [expr {round($pin_edge_via_block * $dbu)}]
    set edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] \
      [expr {min($edge, $edge + ($orient eq "R0" ? $depth : -$depth))}] [$box yMin] \
      [expr {max($edge, $edge + ($orient eq "R0" ? $depth : -$depth))}] [$box yMax]
  }
}

# taps
# a tap every 25 um leaves each cell within 12.5 um of one in its own row,
# well inside the kit's 30 um; rows stop at the halos
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# pins
source [file dirname [info script]]/pins.tcl

# scan flops
replace_scan_flops $scan_exclude
# registers beside their pins
# the first register behind each of these ports, and the gates before it,
# are held to one region around their pins, which other cells may share
if {[info exists pin_registers]} {
  set members {}
  set xs {}
  foreach port $pin_registers {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set nets [list [$bterm getNet]]
    set found 0
    for {set depth 0} {$depth < 3 && $nets ne {}} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [$inst isBlock]} {
            continue
          }
          lappend members $inst
          if {[string match SDF* [[$inst getMaster] getName]]} {
            set found 1
          } else {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
    if {!$found} {
      error "no register behind $port"
    }
  }
  set reach [expr {round($pin_register_reach * $dbu)}]
  set region [odb::dbRegion_create $block pin_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$xs] - $reach}] 0 \
    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {round($south_margin * $dbu)}]
  foreach inst [lsort -unique $members] {
    $region addInst $inst
  }
  puts "pins: [llength [lsort -unique $members]] cells held near $pin_registers"
}

# soft blockages
# each leaves out the region of the pin registers, which the placer must reach
if {[info exists soft_blockages]} {
  set window {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend window [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
  }
  foreach box $soft_blockages {
    lassign $box x0 y0 x1 y1
    set pieces [list [list $x0 $x1]]
    foreach {cut_start cut_end} $window {
      set pieces [concat {*}[lmap piece $pieces {
        lassign $piece start end
        if {$cut_end <= $start || $cut_start >= $end} {
          list $piece
        } else {
          list [list $start $cut_start] [list $cut_end $end]
        }
      }]]
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$end > $start} {
        create_blockage -soft -region [list $start $y0 $end $y1]
      }
    }
  }
}

report_design_area

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
