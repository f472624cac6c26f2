source [file dirname [info script]]/libraries.tcl
read_db $results/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 straps every 5.4 um tap the M2 rails at most 2.7 um from a cell, and
# M6 straps of the same pitch are the block pins that the top lands on;
# a partition's 1 % drop leaves these well sized
set top_grid [expr {$partitions ne {}}]
if {$top_grid} {
  define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
} else {
  define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# die mesh
# M7 joins the partitions' M6 pins and the top's own straps to an M8 and M9
# mesh over the whole die; the bumps sit on M9, 50 um apart for each rail,
# with a strap of their own net under each
if {$top_grid} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -cells $partitions -grid_over_pg_pins
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# memories
# their M4 supply pins run across the memory and take the M5 straps above
define_pdn_grid -name memories -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bumps
# rows 50 um apart with VDD and VSS alternating every 25 um along them, so
# each rail's bumps are 50 um apart; each 16 um pad feeds the M9 straps of its
# net under it at five points, which sign-off takes as power.sources
if {$top_grid} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      }
    }
    set straps($net) [lsort -integer -unique $straps($net)]
  }
  set pitch [expr {50 * $dbu}]
  set pad [expr {16 * $dbu}]
  set columns [expr {([$die dx] - $pad) / ($pitch / 2)}]
  set rows [expr {([$die dy] - $pad) / $pitch}]
  set x0 [expr {([$die dx] - $columns * $pitch / 2) / 2}]
  set y0 [expr {([$die dy] - $rows * $pitch) / 2}]
  set sources {VDD {} VSS {}}
  for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    for {set column 0} {$column <= $columns} {incr column} {
      set net [expr {$column % 2 ? "VSS" : "VDD"}]
      set target [expr {$x0 + $column * $pitch / 2}]
      set x [lindex [lsort -integer -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}}} $target] $straps($net)] 0]
      foreach strap $straps($net) {
        if {abs($strap - $x) > $pad / 2} {
          continue
        }
        foreach step {-6 -3 0 3 6} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} \
            [expr {$strap / double($dbu)}] [expr {($y + $step * $dbu) / double($dbu)}]]
        }
      }
    }
  }
  set fragment [open $results/power_sources.toml w]
  puts $fragment "\[power.sources\]"
  dict for {net points} $sources {
    puts $fragment "$net = \[\n  [join $points ",\n  "],\n\]"
  }
  close $fragment
  puts "bumps: [expr {[llength [dict get $sources VDD]] / 5}] feed groups on VDD, [expr {[llength [dict get $sources VSS]] / 5}] on VSS"
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
