source [file dirname [info script]]/libraries.tcl
read_db $results/3_place_global.odb
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4* DFFLQx4*}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

# timing at the slow corner
# the flow's constraints leave scan_en free, so that shift paths get hold
# repair; the functional mode holds it low, as sign-off does, and is reported
# beside them
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "flow mode"
report_worst_slack -max -digits 1
report_tns -digits 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
puts "func mode"
report_checks -path_delay max -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# revision B puts four or five gate levels after the S register, which must
# keep 200 ps of slack for them
if {$spare_register ne {}} {
  report_checks -path_delay max -from [get_cells $spare_register] -digits 1 -format end
}

# area as sign-off counts it
# cells, taps and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch $partitions [$master getName]] >= 0} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach partition_inst [$block getInsts] {
  if {[lsearch $partitions [[$partition_inst getMaster] getName]] >= 0} {
    set box [$partition_inst getBBox]
    set core_area [expr {$core_area - double([$box getDX]) * [$box getDY]}]
  }
}
puts [format "utilization %.1f %% (%.0f um2 of cells, taps and macros over %.0f um2)" \
  [expr {100 * $area / $core_area}] [expr {$area / 1e6}] [expr {$core_area / 1e6}]]
puts [format "cells %d, SLVT %.1f %%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
report_design_area

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
