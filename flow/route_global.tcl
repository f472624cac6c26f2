set corners {slow fast}
source [file dirname [info script]]/libraries.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4* DFFLQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# cells that a level keeps out of its repairs
if {[info exists repair_dont_use]} {
  set_dont_use $repair_dont_use
}

# routes
# a level may take capacity off layers or regions, so that the global routes
# leave room for what the detailed router needs at crowded pins; no overflow
# is accepted, so a crowded design stops here
if {[info exists routing_adjustments]} {
  foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
if {[info exists routing_region_adjustments]} {
  foreach region $routing_region_adjustments {
    lassign $region box layer share
    set_global_routing_region_adjustment $box -layer $layer -adjustment $share
  }
}
global_route -congestion_report_file $results/5_route_global_congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup -setup_margin 0 {*}$setup_repair_options
if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
  repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/5_route_global_congestion.rpt

# antennas
check_antennas -report_file $results/5_route_global_antenna.rpt

# reports
estimate_parasitics -global_routing
source [file dirname [info script]]/reports.tcl

write_db $results/5_route_global.odb
write_def $results/5_route_global.def
