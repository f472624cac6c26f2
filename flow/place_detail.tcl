source [file dirname [info script]]/libraries.tcl
read_db $results/3_place_global.odb
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4* DFFLQx4*}

# repair and legalize
# every port gets a buffer of its own, which sign-off asks of a port that
# switches
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
source [file dirname [info script]]/reports.tcl
report_design_area

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
