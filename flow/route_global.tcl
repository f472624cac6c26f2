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

# routes
# no overflow is accepted, so a crowded design stops here
global_route -congestion_report_file $results/5_route_global_congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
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
