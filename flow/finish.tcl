set corners {slow fast}
source [file dirname [info script]]/libraries.tcl
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl

# fill
# every gap in the rows takes a filler; decaps are left out, since after
# routing they can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# results
# the DEF is written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/final.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $results/final.spef
}
source [file dirname [info script]]/reports.tcl
report_design_area
