source [file dirname [info script]]/libraries.tcl
read_db $results/3_place.odb

# constraints without driving cells
# the model would count the clock port's driver into every arc
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement

# views
write_timing_model $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
