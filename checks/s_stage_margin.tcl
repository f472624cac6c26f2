set build $::env(BUILD)
set mode $::env(SIGNOFF_MODE)
set margin 200.0
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $build/gain/final.v
set spef $build/gain/final.spef
foreach input [list $netlist $spef] {
  if {![file exists $input]} {
    puts "FAIL S stage margin ($mode): no $input"
    exit 1
  }
}

# slow corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# routed gain in the mode asked for
read_verilog $netlist
link_design gain
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(SDC)
read_spef $spef
foreach extra [expr {[info exists ::env(EXTRA)] ? $::env(EXTRA) : {}}] {
  puts "extra constraints: $extra"
  source $extra
}
report_parasitic_annotation

# S register to the first stage of the reciprocal
set launch [get_cells {s_value[*]* s_valid*}]
set capture [get_cells {u_reciprocal.*}]
puts "$mode mode: [llength $launch] launching registers, [llength $capture] reciprocal registers"
if {[llength $launch] != 29} {
  puts "FAIL S stage margin ($mode): [llength $launch] launching registers, not the 28 bits of S and its valid flag"
  exit 1
}
report_checks -path_delay max -from $launch -to $capture -format full_clock_expanded -digits 1
report_checks -path_delay max -from $launch -to $capture -group_path_count 100 -endpoint_path_count 1 \
  -format end -digits 1

set paths [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 1000 -endpoint_path_count 1]
if {$paths eq {}} {
  puts "FAIL S stage margin ($mode): no path from the S register to the reciprocal"
  exit 1
}
set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
set worst [lindex $slacks 0]
set below [llength [lsearch -all -exact -inline -not [lmap slack $slacks {expr {$slack < $margin}}] 0]]
set figure [format "worst setup slack %.1f ps at SS over %d endpoints, %d below %.0f ps" \
  $worst [llength $slacks] $below $margin]
if {$worst >= $margin} {
  puts "PASS S stage margin ($mode): $figure"
} else {
  puts "FAIL S stage margin ($mode): $figure"
  exit 1
}
