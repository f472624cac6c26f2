source [file dirname [info script]]/libraries.tcl
read_db $results/$::env(VIEW_SOURCE).odb

# constraints without driving cells
# the model would count the clock port's driver into every arc
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
if {[llength [[ord::get_db_block] getNets]] && $::env(VIEW_SOURCE) eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/${level}_$corner.spef
  read_spef $results/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# views
write_timing_model $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
