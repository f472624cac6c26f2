source [file join [file dirname [info script]] levels.tcl]
set build $::env(BUILD)
set level $::env(LEVEL)
set out $::env(ESTIMATE_DIR)
file mkdir $out

set view [level_view $build $level]
if {$view eq {}} {
  puts "FAIL estimate: no placed netlist of $level"
  exit 1
}
if {[dict get $view spef] ne {}} {
  puts "$level: extracted parasitics, no estimate needed"
  file delete $out/$level.spef
  exit 0
}
if {![file exists [dict get $view odb]]} {
  puts "FAIL estimate: no database [dict get $view odb] beside the netlist of $level"
  exit 1
}

# wires estimated from the placement of the stage whose netlist is timed,
# clock wires on the layers that the tree step assumes
set ::env(RESULTS) $build/$level
source flow/libraries.tcl
read_db [dict get $view odb]
source flow/parasitics.tcl
if {[dict get $view stage] in {4_cts final}} {
  set_wire_rc -clock -layers $clock_wire_layers
}
estimate_parasitics -placement -spef_file $out/$level.spef
puts "$level: parasitics estimated from the placement of [dict get $view stage] into $out/$level.spef"
