set top     $env(TOP)
set out     $env(OUT)
set sources $env(SOURCES)
set boxes   [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : ""}]
set effort  [expr {[info exists env(EFFORT)] ? $env(EFFORT) : "medium"}]
file mkdir $out
set_thread_count $env(THREADS)

# libraries, slow corner
# cells without a scan twin of the same output polarity, latches, scan flops and
# clock gates are barred; the layout swaps flops for scan flops by name
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx*_ASAP7* DLLx*_ASAP7*
  SDF* ICG*
}
read_liberty -dont_use $barred {*}$env(LIBERTY)

# macros last: their Liberty is in ns and pF
read_liberty {*}$env(MACRO_LIBERTY)
read_lef {*}$env(LEF)

# sources
set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# register handling
# registers keep their names and polarity so that the layout's scan swap and the
# equivalence proofs pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

# instantiated clock gates, kept inverters and the kept NAND2 of the S zero test
set kept [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ INVx*_ASAP7_75t_R || ref_name =~ NAND2x1_ASAP7_75t_R"]
if {[llength $kept]} {
  set_dont_touch $kept
}
puts "kept cells: [llength $kept]"

# constraints
read_sdc -read_dir /opt/signoff $env(SDC)

synthesize -effort $effort -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_memories > $out/memories.txt

# threshold flavours
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set channel [open $out/flavours.txt w]
dict for {flavour count} $counts {
  puts $channel [format "%-6s %8d" $flavour $count]
}
if {$standard} {
  puts $channel [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / $standard}]]
}
close $channel

write_netlist $out/synth.v
