#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: check_floorplan.tcl LEVEL FLOORPLAN.def PLACED.def"
  exit 2
}
lassign $argv level floorplan_def placed_def
set flow [file dirname [file normalize [info script]]]
set build [file dirname [file dirname [file normalize $placed_def]]]
source $flow/levels/$level.tcl
if {[info exists ::env(LAYOUT_REVISION)] && $::env(LAYOUT_REVISION) eq "D"} {
  source $flow/levels/revd/$level.tcl
}

set failures 0
proc report {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {$pattern ne {} && [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# cell outlines, and pins of the partitions' abstracts
proc read_lef {path} {
  set macro {}
  set pin {}
  set layer {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line - macro]} {
      set ::pins($macro) {}
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line - width height] && $macro ne {}} {
      set ::size($macro) [list [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line - layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - x0 y0 x1 y1] && $pin ne {}} {
      dict lappend ::pins($macro) $pin [list $layer [expr {round($x0 * 1000)}] [expr {round($x1 * 1000)}]]
    } elseif {[regexp {^\s*END\s+(\S+)} $line - name]} {
      if {$name eq $pin} {
        set pin {}
      } elseif {$name eq $macro} {
        set macro {}
      }
    } elseif {[regexp {^\s*OBS} $line]} {
      set pin {}
    }
  }
}

# components, pins and nets of a DEF
proc read_def {path} {
  set def [dict create components {} pins {} nets {}]
  set section {}
  set record {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line - x0 y0 x1 y1]} {
      dict set def die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $line - section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS)} $line]} {
      set section {}
      continue
    }
    if {$section eq {}} {
      continue
    }
    append record " " [string trim $line]
    if {![string match *\; $line]} {
      continue
    }
    switch $section {
      COMPONENTS {
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $record - name master x y orient]} {
          dict set def components $name [list $master $x $y $orient]
        } elseif {[regexp {^\s*- (\S+) (\S+)} $record - name master]} {
          dict set def components $name [list $master 0 0 N]
        }
      }
      PINS {
        if {[regexp {^\s*- (\S+) .*\+ USE (\S+)} $record - name use] && $use eq "SIGNAL"
            && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record - layer x0 y0 x1 y1]
            && [regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $record - x y orient]} {
          dict set def pins $name [list $layer [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
            [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
        }
      }
      NETS {
        if {[regexp {^\s*- (\S+)(.*)$} $record - name body]} {
          set connections {}
          foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $body] {
            lappend connections $instance $pin
          }
          dict set def nets $name $connections
        }
      }
    }
    set record {}
  }
  return $def
}

proc box_of {component} {
  lassign $component master x y orient
  lassign $::size($master) width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc area_of {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# inputs
foreach path [list $floorplan_def $placed_def] {
  if {![file readable $path]} {
    report 0 inputs "cannot read $path"
    exit 1
  }
}
set platform $env(FLOW_HOME)/platforms/asap7/lef
foreach path [concat [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] \
                     $platform/fakeram7_128x64.lef $platform/fakeregfile_128x64.lef] {
  read_lef $path
}
foreach partition $partitions {
  read_lef $build/$partition/$partition.lef
}
set memories {fakeram7_128x64 fakeregfile_128x64}
set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]
if {[dict size [dict get $placed components]] == 0 || [dict size [dict get $placed pins]] == 0} {
  report 0 inputs "no components or pins in $placed_def"
  exit 1
}
set die [dict get $placed die]
lassign $die die_x0 die_y0 die_x1 die_y1
set um 1000.0

# settings
report [expr {$routing_layers eq ($partitions eq {} ? {M2 M6} : {M2 M7})}] routing_layers \
  "signal layers [join $routing_layers -]"
set layer_number [lmap layer $routing_layers {string range $layer 1 end}]
set bad {}
foreach layer $pin_layers {
  set number [string range $layer 1 end]
  if {$number < [lindex $layer_number 0] || $number > [lindex $layer_number 1]} {
    lappend bad $layer
  }
}
report [expr {$bad eq {}}] pin_layers "pins on $pin_layers[expr {$bad eq {} ? {} : ", outside the signal layers: $bad"}]"

# utilization at the floorplan
# cells, taps and macros over the core, which is the die less the partitions
set cell_area 0.0
set hole_area 0.0
dict for {name component} [dict get $floorplan components] {
  set master [lindex $component 0]
  if {$master in $partitions} {
    set hole_area [expr {$hole_area + [area_of [box_of $component]]}]
  } else {
    set cell_area [expr {$cell_area + [area_of [box_of $component]]}]
  }
}
lassign [dict get $floorplan die] x0 y0 x1 y1
set share [expr {$cell_area / ((double($x1 - $x0) * ($y1 - $y0)) - $hole_area)}]
if {$partitions eq {}} {
  report [expr {abs($share - $utilization) <= 0.02}] utilization \
    [format "%.1f %% at the floorplan, aim %.0f %% +- 2" [expr {100 * $share}] [expr {100 * $utilization}]]
} else {
  report 1 utilization [format "%.1f %% of the top's own area at the floorplan" [expr {100 * $share}]]
}

# outline
if {$partitions ne {}} {
  set aspect [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  report [expr {abs($aspect - 2.0) <= 0.15}] aspect [format "die %.3f x %.3f um, %.2f:1" \
    [expr {($die_x1 - $die_x0) / $um}] [expr {($die_y1 - $die_y0) / $um}] $aspect]
  set columns {}
  dict for {name component} [dict get $placed components] {
    if {[lindex $component 0] in $partitions} {
      lappend columns [concat [box_of $component] $name]
    }
  }
  set columns [lsort -integer -index 0 $columns]
  set gaps {}
  for {set i 1} {$i < [llength $columns]} {incr i} {
    lappend gaps [expr {([lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 2]) / $um}]
  }
  set worst [tcl::mathfunc::max {*}$gaps]
  set least [tcl::mathfunc::min {*}$gaps]
  report [expr {[llength $columns] == 5 && $worst <= 12.0 && $least > 0}] channels \
    "[llength $columns] columns, channels $least to $worst um (at most 12)"
}

# macros
# upright, on an edge of the die or against a partition, pins facing rows
set blocks {}
dict for {name component} [dict get $placed components] {
  set master [lindex $component 0]
  if {$master in $memories || $master in $partitions} {
    lappend blocks [list $name $master [lindex $component 3] [box_of $component]]
  }
}
set wrong {}
set count 0
foreach block $blocks {
  lassign $block name master orient box
  if {$master ni $memories} {
    continue
  }
  incr count
  lassign $box x0 y0 x1 y1
  if {$orient ni {N FN}} {
    lappend wrong "$name is $orient"
    continue
  }
  set reach [expr {round(($macro_halo + [expr {$partitions eq {} ? 0 : $partition_halo}] + 0.1) * $um)}]
  set on_edge [expr {$x0 - $die_x0 < $reach || $die_x1 - $x1 < $reach || $y0 - $die_y0 < $reach || $die_y1 - $y1 < $reach}]
  foreach other $blocks {
    lassign [lindex $other 3] ox0 oy0 ox1 oy1
    if {[lindex $other 1] in $partitions && $x1 > $ox0 && $x0 < $ox1 && ($y0 - $oy1 < $reach && $y0 >= $oy1)} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    lappend wrong "$name stands on no edge"
  }
  set pin_x [expr {$orient eq "N" ? $x0 : $x1}]
  set facing [expr {$orient eq "N" ? -1 : 1}]
  set front [expr {$pin_x + $facing * round(($macro_halo + $hold_band) * $um)}]
  if {$front < $die_x0 || $front > $die_x1} {
    lappend wrong "$name faces the die edge"
  }
  foreach other $blocks {
    lassign [lindex $other 3] ox0 oy0 ox1 oy1
    if {[lindex $other 0] ne $name && $y1 > $oy0 && $y0 < $oy1
        && min($pin_x, $front) < $ox1 && max($pin_x, $front) > $ox0} {
      lappend wrong "$name faces [lindex $other 0]"
    }
  }
}
report [expr {$wrong eq {} && $count == [llength $macro_slots]}] macros \
  "$count of [llength $macro_slots] memories upright on edges, pins towards rows[expr {$wrong eq {} ? {} : ": [join $wrong {, }]"}]"

# keep-outs
# no cell within a memory's halo, nor within a partition's at the top
set intruders {}
dict for {name component} [dict get $placed components] {
  set master [lindex $component 0]
  if {$master in $memories || $master in $partitions} {
    continue
  }
  lassign [box_of $component] cx0 cy0 cx1 cy1
  foreach block $blocks {
    lassign $block block_name block_master - box
    set halo [expr {round(($block_master in $memories ? $macro_halo : $partition_halo) * $um) - 1}]
    lassign $box x0 y0 x1 y1
    if {$cx1 > $x0 - $halo && $cx0 < $x1 + $halo && $cy1 > $y0 - $halo && $cy0 < $y1 + $halo} {
      lappend intruders "$name near $block_name"
    }
  }
}
report [expr {$intruders eq {}}] keep_outs \
  "[llength $intruders] cells inside a halo[expr {$intruders eq {} ? {} : ", first [lindex $intruders 0]"}]"

# pin sides
proc edge_of {box} {
  lassign $box layer x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$y1 >= $dy1} {return north}
  if {$y0 <= $dy0} {return south}
  if {$x0 <= $dx0} {return west}
  if {$x1 >= $dx1} {return east}
  return inside
}
set misplaced {}
set aligned {}
dict for {name box} [dict get $placed pins] {
  set edge [edge_of $box]
  set layer [lindex $box 0]
  if {$layer ni $pin_layers} {
    lappend misplaced "$name on $layer"
  }
  if {[info exists aligned_pins] && [string match [lindex $aligned_pins 0] $name]} {
    if {$edge ne [lindex $aligned_pins 1]} {
      lappend misplaced "$name on the $edge edge"
    }
    lappend aligned $name
    continue
  }
  set field {}
  foreach entry $pin_fields {
    if {[string match [lindex $entry 0] $name]} {
      set field $entry
      break
    }
  }
  if {$field eq {}} {
    lappend misplaced "$name has no field"
    continue
  }
  lassign $field - side low high
  lassign $box - x0 y0 x1 y1
  set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  if {$edge ne $side || $along < round($low * $um) || $along > round($high * $um)} {
    lappend misplaced "$name on the $edge edge at [expr {$along / $um}]"
  }
  if {[info exists pin_keepouts]} {
    foreach keepout $pin_keepouts {
      lassign $keepout keep_edge keep_low keep_high
      if {$edge eq $keep_edge && $along >= round($keep_low * $um) && $along <= round($keep_high * $um)} {
        lappend misplaced "$name in a keep-out of the $edge edge at [expr {$along / $um}]"
      }
    }
  }
}
report [expr {$misplaced eq {}}] pin_sides \
  "[dict size [dict get $placed pins]] pins[expr {$misplaced eq {} ? {} : ", [llength $misplaced] misplaced, first [lindex $misplaced 0]"}]"

# pin fields stay clear of memories within 20 um of their edge
set crossed {}
dict for {name box} [dict get $placed pins] {
  lassign $box - px0 py0 px1 py1
  set edge [edge_of $box]
  foreach block $blocks {
    lassign $block block_name master - mbox
    if {$master ni $memories} {
      continue
    }
    lassign $mbox x0 y0 x1 y1
    set halo [expr {round($macro_halo * $um)}]
    set near [dict get {north 0 south 0 west 0 east 0 inside 0} $edge]
    switch $edge {
      north {set near [expr {$die_y1 - $y1 < 20000 && $px1 > $x0 - $halo && $px0 < $x1 + $halo}]}
      south {set near [expr {$y0 - $die_y0 < 20000 && $px1 > $x0 - $halo && $px0 < $x1 + $halo}]}
      west  {set near [expr {$x0 - $die_x0 < 20000 && $py1 > $y0 - $halo && $py0 < $y1 + $halo}]}
      east  {set near [expr {$die_x1 - $x1 < 20000 && $py1 > $y0 - $halo && $py0 < $y1 + $halo}]}
    }
    if {$near} {
      lappend crossed "$name over $block_name"
    }
  }
}
report [expr {$crossed eq {}}] pin_fields \
  "no memory across a pin field[expr {$crossed eq {} ? {} : ": [llength $crossed] pins, first [lindex $crossed 0]"}]"

# aligned pins stand under their partition pins, reached through any
# buffers or inverter pairs that repair put on the net
proc partition_pins {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach {instance pin} [dict get $::placed nets $net] {
      if {$instance eq "PIN"} {
        continue
      }
      set master [lindex [dict get $::placed components $instance] 0]
      if {$master in $::partitions} {
        lappend found $instance $pin
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        if {[dict exists $::output_net $instance]} {
          lappend queue [dict get $::output_net $instance]
        }
      }
    }
  }
  return $found
}
if {[info exists aligned_pins]} {
  set output_net {}
  set port_nets {}
  dict for {net connections} [dict get $placed nets] {
    foreach {instance pin} $connections {
      if {$pin eq "Y" && $instance ne "PIN"} {
        dict set output_net $instance $net
      } elseif {$instance eq "PIN" && $pin in $aligned} {
        dict set port_nets $pin $net
      }
    }
  }
  set off {}
  dict for {port net} $port_nets {
    set targets {}
    foreach {instance pin} [partition_pins $net] {
      lassign [dict get $placed components $instance] master x y orient
      if {[dict exists $pins($master) $pin]} {
        lassign [lindex [dict get $pins($master) $pin] 0] - px0 px1
        set width [lindex $size($master) 0]
        lappend targets [expr {$orient eq "FN" ? $x + $width - ($px0 + $px1) / 2.0 : $x + ($px0 + $px1) / 2.0}]
      }
    }
    lassign [dict get $placed pins $port] - x0 - x1
    set centre [expr {($x0 + $x1) / 2.0}]
    set target [expr {[tcl::mathop::+ 0 {*}$targets] / max(1, [llength $targets])}]
    if {$targets eq {} || ([llength $targets] == 1 && abs($centre - $target) > 1)
        || ([llength $targets] > 1 && abs($centre - $target) > 1000)} {
      lappend off $port
    }
  }
  report [expr {$off eq {} && [llength $aligned] > 0}] aligned_pins \
    "[llength $aligned] pins under their partition pins[expr {$off eq {} ? {} : ", [llength $off] off, first [lindex $off 0]"}]"
}

# scan chains
# traced from each scan_in port through SI and QN, and through any buffers
# or inverter pairs that repair put between them, to a scan_out port
set flops {}
set port_net {}
set pin_net {}
dict for {net connections} [dict get $placed nets] {
  foreach {instance pin} $connections {
    if {$instance eq "PIN"} {
      dict set port_net $pin $net
    } else {
      dict set pin_net "$instance $pin" $net
    }
  }
}
dict for {name component} [dict get $placed components] {
  if {[string match SDF* [lindex $component 0]] && ![string match spare_* $name]} {
    lappend flops $name
  }
}

# scan inputs and ports reached from a net through buffers
proc reached {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach {instance pin} [dict get $::placed nets $net] {
      if {$instance eq "PIN"} {
        lappend found [list PIN $pin]
      } elseif {$pin eq "SI"} {
        lappend found [list FLOP $instance]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [lindex [dict get $::placed components $instance] 0]]
                && [dict exists $::pin_net "$instance Y"]} {
        lappend queue [dict get $::pin_net "$instance Y"]
      }
    }
  }
  return $found
}

set chain_of {}
set lengths {}
set broken {}
dict for {domain bits} $scan_chains {
  foreach bit $bits {
    set length 0
    set last {}
    set net [expr {[dict exists $port_net scan_in\[$bit\]] ? [dict get $port_net scan_in\[$bit\]] : {}}]
    set ended 0
    while {$net ne {}} {
      set found [reached $net]
      set next {}
      foreach item $found {
        lassign $item kind name
        if {$kind eq "FLOP"} {
          lappend next $name
        } elseif {$name eq "scan_out\[$bit\]"} {
          set ended 1
        }
      }
      if {[llength $next] > 1} {
        lappend broken "scan_in\[$bit\] forks after [expr {$last eq {} ? "the port" : $last}]"
        break
      }
      set next [lindex $next 0]
      if {$next eq {} || [dict exists $chain_of $next]} {
        break
      }
      dict set chain_of $next $bit
      set last $next
      incr length
      set net [expr {[dict exists $pin_net "$next QN"] ? [dict get $pin_net "$next QN"] : {}}]
    }
    if {!$ended} {
      lappend broken "scan_in\[$bit\] does not reach scan_out\[$bit\]"
    }
    if {[matches $last $scan_exclude]} {
      lappend broken "scan_in\[$bit\] ends on $last"
    }
    dict lappend lengths $domain $length
  }
}
set unchained 0
set excluded 0
foreach flop $flops {
  if {![dict exists $chain_of $flop]} {
    incr unchained
  }
}
dict for {flop bit} $chain_of {
  if {[matches $flop $scan_exclude]} {
    incr excluded
  }
}
set detail {}
dict for {domain found} $lengths {
  lappend detail "$domain [join $found /]"
}
set balanced 1
if {[dict exists $lengths clk]} {
  set found [dict get $lengths clk]
  set balanced [expr {[tcl::mathfunc::min {*}$found] >= 0.9 * [tcl::mathfunc::max {*}$found]}]
}
report [expr {$broken eq {} && $unchained == 0 && $excluded == 0 && $balanced}] scan_chains \
  "[join $detail {, }]; [llength $flops] scan flops, $unchained unchained, $excluded synchronizer stages chained[expr {$broken eq {} ? {} : ", [lindex $broken 0]"}][expr {$balanced ? {} : ", clk chains over 10 % apart"}]"

# scan enable reaches the flops through a tree
set widest 0
dict for {net connections} [dict get $placed nets] {
  if {$net eq [dict get $port_net scan_en] || [regexp {^scan_en_[0-9]+_[0-9]+$} $net]} {
    set loads [expr {[llength $connections] / 2 - 1}]
    set widest [expr {max($widest, $loads)}]
  }
}
report [expr {$widest <= 32}] scan_enable "largest fanout $widest on scan_en and its tree (at most 32)"

# spares
# every point of the core, partitions left out, within 25 um (Manhattan) of a
# cluster, and all spares within 3 % of the cell area
set clusters {}
set spare_area 0.0
set placed_area 0.0
dict for {name component} [dict get $placed components] {
  set master [lindex $component 0]
  if {$master in $partitions || $master in $memories} {
    continue
  }
  set area [area_of [box_of $component]]
  set placed_area [expr {$placed_area + $area}]
  if {[regexp {^spare_(\d+)_} $name - index]} {
    dict lappend clusters $index [box_of $component]
  }
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set holes {}
foreach block $blocks {
  if {[lindex $block 1] in $partitions} {
    lappend holes [lindex $block 3]
  }
}
set boxes {}
dict for {index members} $clusters {
  lappend boxes {*}$members
}
set uncovered 0
set first {}
for {set x [expr {$die_x0 + 500}]} {$x < $die_x1} {incr x 1000} {
  for {set y [expr {$die_y0 + 500}]} {$y < $die_y1} {incr y 1000} {
    set skip 0
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) + ($y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)) <= 25000} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr uncovered
      if {$first eq {}} {
        set first "([expr {$x / $um}], [expr {$y / $um}])"
      }
    }
  }
}
set share [expr {$spare_area / $placed_area}]
report [expr {$uncovered == 0 && [dict size $clusters] > 0 && $share <= 0.03}] spares \
  [format "%d clusters, %.2f %% of the cell area, %d points beyond 25 um%s" [dict size $clusters] \
    [expr {100 * $share}] $uncovered [expr {$first eq {} ? {} : ", first $first"}]]

# the floor group stands within reach of the S register
if {$spare_register ne {}} {
  set register {}
  set group {}
  dict for {name component} [dict get $placed components] {
    if {[string match $spare_register $name] && [string match SDF* [lindex $component 0]]} {
      lappend register [box_of $component]
    } elseif {[string match spare_floor_* $name] && ![string match *_tie $name]} {
      lappend group [list $name [lindex $component 0] [box_of $component]]
    }
  }
  set far {}
  set counts {}
  foreach member $group {
    lassign $member name master box
    dict incr counts [regsub {_ASAP7.*} $master {}]
    lassign $box cx0 cy0 cx1 cy1
    set best {}
    foreach flop $register {
      lassign $flop x0 y0 x1 y1
      set gap [expr {max(0, max($x0 - $cx1, $cx0 - $x1)) + max(0, max($y0 - $cy1, $cy0 - $y1))}]
      if {$best eq {} || $gap < $best} {
        set best $gap
      }
    }
    if {$best eq {} || $best > round($spare_group_reach * $um)} {
      lappend far $name
    }
  }
  set wanted [dict create {*}$spare_group]
  set same [expr {[dict size $counts] == [dict size $wanted]}]
  dict for {cell count} $wanted {
    if {![dict exists $counts $cell] || [dict get $counts $cell] != $count} {
      set same 0
    }
  }
  report [expr {$register ne {} && $same && $far eq {}}] spare_group \
    "[llength $group] gates ($counts) within $spare_group_reach um of [llength $register] register flops[expr {$far eq {} ? {} : ", [llength $far] farther, first [lindex $far 0]"}]"
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
