set corners {slow fast}
source [file dirname [info script]]/libraries.tcl
read_db $results/5_route_global.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl

# wires
# signals stay off M1, so that a metal change never reaches below V1
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1] \
  -output_drc $results/5_route_drc.rpt -verbose 1

# cells that a level keeps out of its repairs
if {[info exists repair_dont_use]} {
  set_dont_use $repair_dont_use
}

# last repair on the routed wires, where a level asks for it
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
  pnr_routed
}

# checks
check_antennas -report_file $results/5_route_antenna.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
