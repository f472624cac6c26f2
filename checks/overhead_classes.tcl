set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
foreach input [list $database $spef] {
  if {![file exists $input]} {
    puts "FAIL overhead classes: no $input"
    exit 1
  }
}

# one corner a run, fast unless CORNER names the slow one, with the flow's
# constraints, which time shift and functional paths together as hold
# repair saw them; two corners in one session drop arcs of the second
# corner's cells
set corners [expr {[info exists ::env(CORNER)] && $::env(CORNER) eq "slow" ? "slow" : "fast"}]
puts "corner $corners"
source [file dirname [info script]]/../flow/libraries.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file dirname [info script]]/cell_classes.tcl

# the database escapes brackets in names, and the timer does not
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

set unknown {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  if {[string match unknown:* $class]} {
    lappend unknown [string range $class 8 end]
    continue
  }
  set name [plain_name $inst]
  set class_of($name) $class
  set instance($name) $inst
  dict lappend members $class $inst
}
if {$unknown ne {}} {
  puts "FAIL overhead classes: [llength $unknown] cells of an unknown generated name, such as [lrange $unknown 0 4]"
  exit 1
}
foreach class {hold repair_buffer port_buffer} {
  if {![dict exists $members $class]} {
    dict set members $class {}
  }
  puts "cells of class $class: [llength [dict get $members $class]]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef
report_parasitic_annotation

# netlist tracing
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}
proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc term_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# buffers that the layout added, which every trace passes through
proc added_buffer {inst} {
  global class_of
  set name [plain_name $inst]
  expr {[info exists class_of($name)] && $class_of($name) in {hold repair_buffer port_buffer}}
}

# sink pins beyond a cell, through added buffers
proc sinks_of {inst} {
  set sinks {}
  set queue [list $inst]
  while {$queue ne {}} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [output_term $current]
    if {$output eq {} || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[added_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# the driver before a cell's chain of added buffers, and those buffers
proc original_driver {inst} {
  set chain {}
  while {1} {
    set input [input_term $inst]
    if {$input eq {}} {
      return [list undriven $chain]
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq {}} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}] $chain $net]
    }
    if {![added_buffer [$driver getInst]]} {
      return [list $driver $chain $net]
    }
    set inst [$driver getInst]
    lappend chain $inst
  }
}

# kind of a pin as a hold start or end: port, partition, memory, scan (SI),
# data (D), clock gate or logic
proc pin_kind {name} {
  global class_of
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set pin [string range $name [expr {$slash + 1}] end]
  set class [expr {[info exists class_of($inst)] ? $class_of($inst) : "logic"}]
  switch -- $class {
    partition { return partition }
    memory { return memory }
    scan_flop - flop - spare {
      if {$class eq "spare" && ![string match SDF* [[$::instance($inst) getMaster] getName]]} {
        return logic
      }
      switch -- $pin {
        SI { return scan }
        D { return data }
        QN - Q { return flop }
        default { return flop_$pin }
      }
    }
    clock_gate { return clock_gate }
    default { return logic }
  }
}

proc instance_of {name} {
  set slash [string last / $name]
  return [expr {$slash < 0 ? {} : [string range $name 0 [expr {$slash - 1}]]}]
}

# module of a register, its hierarchical name without the last part and
# without indices
proc module_of {name} {
  set dot [string last . $name]
  if {$dot < 0} {
    return "(own)"
  }
  return [regsub -all {\[[0-9]+\]} [string range $name 0 [expr {$dot - 1}]] {}]
}

# the clock net at a register's clock pin, and the clock gate that its
# branch hangs from, if any
proc clock_leaf {inst_name} {
  if {![info exists ::instance($inst_name)]} {
    return {}
  }
  set inst $::instance($inst_name)
  foreach pin {CLK clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne {} && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [input_term $inst]
    if {$input eq {}} {
      return ungated
    }
    set net [$input getNet]
  }
  return ungated
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
proc median {values} {
  if {$values eq {}} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc arrival_at {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  return [get_property $path arrival]
}

# early clock arrivals at the flops and at each memory
set flop_arrivals {}
foreach class {scan_flop flop} {
  if {![dict exists $members $class]} {
    continue
  }
  foreach inst [dict get $members $class] {
    set pin [get_pins -quiet [plain_name $inst]/CLK]
    if {$pin ne {} && [set arrival [arrival_at $pin]] ne {}} {
      lappend flop_arrivals $arrival
    }
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set count [llength $flop_arrivals]
puts [format "clock flops %d: min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps" $count \
  [lindex $flop_arrivals 0] [lindex $flop_arrivals [expr {$count / 10}]] [lindex $flop_arrivals [expr {$count / 2}]] \
  [lindex $flop_arrivals [expr {$count * 9 / 10}]] [lindex $flop_arrivals end]]
foreach class {memory partition} {
  if {![dict exists $members $class]} {
    continue
  }
  foreach inst [dict get $members $class] {
    foreach pin {clk rclk wclk} {
      set clock_pin [get_pins -quiet [plain_name $inst]/$pin]
      if {$clock_pin ne {}} {
        puts [format "clock %s %s/%s %.1f ps" $class [plain_name $inst] $pin [arrival_at $clock_pin]]
      }
    }
  }
}

# hold cells present at the clock tree stage, when its netlist is given,
# so that each cell can be told from those that later stages added
set early_cells {}
if {[info exists ::env(STAGE_NETLIST)] && $::env(STAGE_NETLIST) ne {}} {
  set file [open $::env(STAGE_NETLIST)]
  foreach {- name} [regexp -all -inline {\s(hold[0-9]+)\s*\(} [read $file]] {
    dict set early_cells $name 1
  }
  close $file
  puts "hold cells at the clock tree stage ($::env(STAGE_NETLIST)): [dict size $early_cells]"
}

# hold cells by the path they fix
# the worst hold path through a cell is taken as the one that it was put
# in for; its endpoint and startpoint give the class
set hold_classes {scan functional memory_in memory_out port other}
foreach class $hold_classes {
  set hold_cells($class) 0
  set hold_early($class) 0
  set hold_endpoints($class) {}
}
set behind_logic 0
set fanout_cells 0
set endpoint_timing {}
set port_sides {}
set cell_paths {}
set unclassified {}
foreach inst [dict get $members hold] {
  set name [plain_name $inst]
  set sinks [sinks_of $inst]
  if {[llength $sinks] > 1} {
    incr fanout_cells
  }
  foreach sink $sinks {
    if {![string match port:* $sink] && [pin_kind [term_name $sink]] eq "logic"} {
      incr behind_logic
      break
    }
  }
  set output [output_term $inst]
  set path {}
  if {$output ne {}} {
    set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
    if {$pin ne {}} {
      set path [lindex [find_timing_paths -path_delay min -through $pin -endpoint_path_count 1] 0]
    }
  }
  if {$path eq {} || [$path is_unconstrained]} {
    lappend unclassified $name
    continue
  }
  set end_name [get_full_name [get_property $path endpoint]]
  set start_name [get_full_name [get_property $path startpoint]]
  set end_kind [pin_kind $end_name]
  set start_kind [pin_kind $start_name]
  if {$end_kind eq "scan"} {
    set class scan
  } elseif {$end_kind eq "data" && $start_kind eq "flop"} {
    set class functional
  } elseif {$end_kind eq "memory"} {
    set class memory_in
  } elseif {$start_kind eq "memory"} {
    set class memory_out
  } elseif {$start_kind in {port partition} || $end_kind in {port partition}} {
    set class port
  } else {
    set class other
  }
  incr hold_cells($class)
  incr hold_early($class) [dict exists $early_cells $name]
  lappend hold_endpoints($class) $end_name

  # ports and partition pins by side and bus
  if {$class eq "port"} {
    set start_side [expr {$start_kind eq "port" ? "input" : ($start_kind eq "partition" ? [instance_of $start_name] : $start_kind)}]
    set end_side [expr {$end_kind eq "port" ? "output" : ($end_kind eq "partition" ? [instance_of $end_name] : $end_kind)}]
    set pin [expr {$end_kind in {port partition} ? $end_name : $start_name}]
    set bus [regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {}]
    dict lappend port_sides [list "$start_side -> $end_side" $bus] $end_name
  }

  # the hold cells' own stages on the path, which are taken off its delay
  # and slack to estimate the endpoint without them
  set points [get_property $path points]
  set arrivals [lmap point $points {get_property $point arrival}]
  set pins [lmap point $points {get_full_name [get_property $point pin]}]
  set padding 0.0
  set own_delay 0.0
  set cells_on_path 0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set cell [instance_of [lindex $pins $index]]
    if {$cell ne {} && [info exists class_of($cell)] && $class_of($cell) eq "hold"
        && $cell eq [instance_of [lindex $pins [expr {$index - 1}]]]} {
      set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
      set padding [expr {$padding + $delay}]
      if {$cell eq $name} {
        set own_delay $delay
      }
      incr cells_on_path
    }
  }
  set slack [get_property $path slack]
  dict lappend cell_paths $end_name [list $name $own_delay $slack]

  # the endpoint keeps the path through its hold cells that would leave it
  # the least slack without them
  if {[dict exists $endpoint_timing $end_name] && [lindex [dict get $endpoint_timing $end_name] 0] <= $slack - $padding} {
    continue
  }
  if {$start_kind eq "port"} {
    set launch [lindex $arrivals 0]
  } else {
    set all_pins [sta::Path_pins [$path path]]
    set clock_pin [lindex $all_pins [expr {[lsearch -exact [lmap pin $all_pins {get_full_name $pin}] $start_name] + 1}]]
    set launch [arrival_at $clock_pin]
  }
  set capture [ps [$path target_clk_arrival]]
  set capture_early [arrival_at [::sta::Path_pin [$path target_clk_path]]]
  if {$capture_early eq {}} {
    set capture_early $capture
  }
  set crpr [ps [$path check_crpr]]
  set margin [ps [$path margin]]
  set required [ps [$path data_required_time]]
  set arrival [ps [$path data_arrival_time]]
  set uncertainty [expr {$required - $capture - $crpr - $margin}]
  dict set endpoint_timing $end_name [list [expr {$slack - $padding}] $slack $launch $capture $crpr $margin \
    $uncertainty [expr {$arrival - $launch}] $padding $cells_on_path $start_name $class $capture_early]
}

# cells that the sign-off wires would not need
# at each endpoint, the shortest of its hold cells are taken off one by one
# while the slack of their paths stays at or above a margin, none and the
# flow's own; an estimate from the path delays, since taking a cell off also
# changes the load on its driver
set flow_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
set unneeded {}
dict for {end_name cells} $cell_paths {
  set class [lindex [dict get $endpoint_timing $end_name] 11]
  foreach margin [list 0.0 $flow_margin] {
    set slack [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]
    foreach cell [lsort -real -index 1 $cells] {
      set slack [expr {$slack - [lindex $cell 1]}]
      if {$slack < $margin} {
        break
      }
      dict incr unneeded [list $class $margin]
      dict incr unneeded [list $end_name $margin]
    }
  }
}
proc unneeded_cells {class margin} {
  expr {[dict exists $::unneeded [list $class $margin]] ? [dict get $::unneeded [list $class $margin]] : 0}
}

# summary by class
puts "hold cells of $level: [llength [dict get $members hold]], [expr {$fanout_cells}] with more than one sink, $behind_logic with a gate input among their sinks"
puts [format "hold %-12s %6s %9s %6s %6s %9s %9s" class cells endpoints tree later unneeded "at $flow_margin"]
set hold_total 0
set totals {0 0 0 0}
foreach class $hold_classes {
  set hold_endpoints($class) [lsort -unique $hold_endpoints($class)]
  set row [list $hold_cells($class) [llength $hold_endpoints($class)] $hold_early($class) \
    [expr {$hold_cells($class) - $hold_early($class)}] [unneeded_cells $class 0.0] [unneeded_cells $class $flow_margin]]
  puts [format "hold %-12s %6d %9d %6d %6d %9d %9d" $class {*}$row]
  incr hold_total $hold_cells($class)
  lassign $totals early later none margin
  set totals [list [expr {$early + [lindex $row 2]}] [expr {$later + [lindex $row 3]}] \
    [expr {$none + [lindex $row 4]}] [expr {$margin + [lindex $row 5]}]]
}
puts [format "hold %-12s %6d %9d %6d %6d %9d %9d" total $hold_total [dict size $endpoint_timing] {*}$totals]
puts [format "port %-34s %-18s %6s %9s %9s %9s" side bus cells endpoints unneeded "at $flow_margin"]
foreach {key ends} [lsort -stride 2 -index 0 $port_sides] {
  set ends [lsort -unique $ends]
  set counts {}
  foreach margin [list 0.0 $flow_margin] {
    lappend counts [tcl::mathop::+ 0 {*}[lmap end $ends {unneeded_cells $end $margin}]]
  }
  puts [format "port %-34s %-18s %6d %9d %9d %9d" {*}$key [llength [dict get $port_sides $key]] [llength $ends] {*}$counts]
}

# scan shift: where launch and capture stand on the tree
set relations {}
dict for {end_name timing} $endpoint_timing {
  if {[lindex $timing 11] ne "scan"} {
    continue
  }
  set launch_inst [instance_of [lindex $timing 10]]
  set capture_inst [instance_of $end_name]
  set launch_leaf [clock_leaf $launch_inst]
  set capture_leaf [clock_leaf $capture_inst]
  if {$launch_inst eq {}} {
    set relation "from port"
  } elseif {$launch_leaf eq {} || $capture_leaf eq {}} {
    set relation "no leaf"
  } elseif {$launch_leaf eq $capture_leaf} {
    set relation "same leaf"
  } else {
    set launch_gate [clock_gate_of $launch_leaf]
    set capture_gate [clock_gate_of $capture_leaf]
    if {$launch_gate eq $capture_gate} {
      set relation [expr {$launch_gate eq "ungated" ? "ungated, other leaf" : "same gate, other leaf"}]
    } elseif {$launch_gate eq "ungated" || $capture_gate eq "ungated"} {
      set relation "gated and ungated"
    } else {
      set relation "two gates"
    }
  }
  set key [list $relation [module_of $launch_inst] [module_of $capture_inst]]
  dict incr relations $key
  dict lappend relation_skew $key [expr {[lindex $timing 12] - [lindex $timing 2]}]
  dict lappend relation_derate $key [expr {[lindex $timing 3] + [lindex $timing 4] - [lindex $timing 12]}]
}
set by_relation {}
dict for {key count} $relations {
  dict incr by_relation [lindex $key 0] $count
  foreach value [dict get $relation_derate $key] {
    dict lappend derate_by_relation [lindex $key 0] $value
  }
}
puts [format "scan %-22s %9s %8s" relation endpoints derate]
foreach {relation count} [lsort -stride 2 -index 1 -integer -decreasing $by_relation] {
  puts [format "scan %-22s %9d %8.1f" $relation $count [mean [dict get $derate_by_relation $relation]]]
}
puts [format "scan %-22s %-30s %-30s %9s %8s %8s" relation launch capture endpoints skew derate]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $relations] {
  lassign $key relation from to
  puts [format "scan %-22s %-30s %-30s %9d %8.1f %8.1f" $relation $from $to $count [mean [dict get $relation_skew $key]] \
    [mean [dict get $relation_derate $key]]]
}

# causes
# skew is the early capture less the launch arrival; the derates then add
# the late capture's excess less the reconvergence credit; the requirement
# is the library's hold time and the uncertainty; the data delay and the
# slack are given without the hold cells' own stages
puts [format "cause %-12s %9s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" class endpoints launch capture skew derate \
  require data_0 slack_0 padding slack "skew / requirement / margin / none"]
foreach class $hold_classes {
  set rows {}
  dict for {end_name timing} $endpoint_timing {
    if {[lindex $timing 11] eq $class} {
      lappend rows $timing
    }
  }
  if {$rows eq {}} {
    continue
  }
  set counts {skew 0 requirement 0 margin 0 none 0}
  set columns {}
  foreach row $rows {
    lassign $row slack_0 slack launch capture crpr margin uncertainty delay padding - - - capture_early
    set requirement [expr {$margin + $uncertainty}]
    set delay_0 [expr {$delay - $padding}]
    dict lappend columns launch $launch
    dict lappend columns capture $capture_early
    dict lappend columns skew [expr {$capture_early - $launch}]
    dict lappend columns derate [expr {$capture + $crpr - $capture_early}]
    dict lappend columns requirement $requirement
    dict lappend columns data $delay_0
    dict lappend columns slack_0 $slack_0
    dict lappend columns padding $padding
    dict lappend columns slack $slack
    if {$slack_0 >= $flow_margin} {
      dict incr counts none
    } elseif {$slack_0 >= 0} {
      dict incr counts margin
    } elseif {$delay_0 >= $requirement} {
      dict incr counts skew
    } else {
      dict incr counts requirement
    }
  }
  puts [format "cause %-12s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $class [llength $rows] \
    {*}[lmap column {launch capture skew derate requirement data slack_0 padding slack} {median [dict get $columns $column]}] \
    [join [dict values $counts] " / "]]
}

# every endpoint, worst first
puts [format "endpoint %-12s %-48s %-48s %8s %8s %8s %8s %8s %8s %8s %5s" class endpoint startpoint launch capture \
  skew derate require data_0 slack_0 cells]
foreach {end_name timing} [lsort -stride 2 -real -index {1 0} $endpoint_timing] {
  lassign $timing slack_0 slack launch capture crpr margin uncertainty delay padding cells start_name class capture_early
  puts [format "endpoint %-12s %-48s %-48s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %5d" $class $end_name $start_name \
    $launch $capture_early [expr {$capture_early - $launch}] [expr {$capture + $crpr - $capture_early}] \
    [expr {$margin + $uncertainty}] [expr {$delay - $padding}] $slack_0 $cells]
}

# repair buffers by the net they were put on
# each is traced back through added buffers to the original driver, whose
# tree is measured once: its buffers, the routed wire and its layers, the
# span of driver and final loads, and the partition pins it reaches
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  return $layers
}

proc driver_label {root_driver root_net} {
  global class_of
  if {[string match port:* $root_driver]} {
    return "port [regsub {\[[0-9]+\]$} [string range $root_driver 5 end] {}]"
  }
  if {$root_driver eq "undriven"} {
    return undriven
  }
  set inst [plain_name [$root_driver getInst]]
  set pin [[$root_driver getMTerm] getName]
  set class $class_of($inst)
  switch -- $class {
    partition - memory {
      return "$inst/[regsub {\[[0-9]+\]$} $pin {}]"
    }
    scan_flop - flop {
      return [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $inst {}] {}]
    }
    clock_gate - clock_buffer - scan_enable - tie - spare {
      return $class
    }
  }

  return "logic"
}

set trees {}
set buffer_root {}
set undriven {}
foreach inst [dict get $members repair_buffer] {
  lassign [original_driver $inst] root_driver chain root_net
  if {$root_net eq {} || $root_driver eq "undriven"} {
    lappend undriven [plain_name $inst]
    continue
  }
  dict set tree_driver [$root_net getName] [list $root_driver $root_net]
  dict lappend trees [$root_net getName] $inst
}

set groups {}
set tree_rows {}
dict for {root_name buffers} $trees {
  lassign [dict get $tree_driver $root_name] root_driver root_net
  set pins {}
  set loads 0
  set length 0
  set layers {}
  set counts {repair_buffer 0 hold 0 port_buffer 0}
  set load_registers {}
  set points {}
  if {[string match port:* $root_driver]} {
    foreach bterm [$root_net getBTerms] {
      set location [$bterm getFirstPinLocation]
      lappend points $location
    }
  } elseif {$root_driver ne "undriven"} {
    set points [list [$root_driver getAvgXY]]
  }
  set queue [list $root_net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      incr length [$wire getLength]
    }
    dict for {layer amount} [wire_layers $net] {
      dict incr layers $layer $amount
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[added_buffer $load]} {
        dict incr counts $class_of([plain_name $load])
        set output [output_term $load]
        if {$output ne {} && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      incr loads
      lappend points [$iterm getAvgXY]
      set load_name [plain_name $load]
      if {$class_of($load_name) eq "partition"} {
        lappend pins [[$iterm getMTerm] getName]
      } elseif {$class_of($load_name) in {scan_flop flop}} {
        dict incr load_registers [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $load_name {}] {}]
      }
    }
  }
  set xs {}
  set ys {}
  foreach point $points {
    if {[lindex $point 0] == 1} {
      lappend xs [lindex $point 1]
      lappend ys [lindex $point 2]
    }
  }
  set span [expr {$xs eq {} ? 0.0 : double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$pins ne {}} {
    set group "bus [regsub {\[[0-9]+\].*$} [lindex [lsort $pins] 0] {}]"
  } else {
    set group [driver_label $root_driver $root_net]

    # a gate's net is named by the registers that most of its loads are
    if {$group eq "logic" && $load_registers ne {}} {
      set group "logic to [lindex [lsort -stride 2 -index 1 -integer -decreasing $load_registers] 0]"
    }
    if {$partitions ne {}} {
      set group "top: $group"
    }
  }
  # a tree of many loads is repaired for its fanout, a long one for its
  # wire, and a short one of few loads for timing
  set wire_um [expr {double($length) / $dbu}]
  set reason [expr {$loads >= 16 ? "fanout" : ($wire_um >= 100.0 ? "wire" : "timing")}]
  set entry [list [dict get $counts repair_buffer] $wire_um $span $loads $layers \
    [lmap buffer $buffers {regsub {_?[0-9]+$} [$buffer getName] {}}] $reason]
  dict lappend groups $group $entry
  set source [expr {[string match port:* $root_driver] || $root_driver eq "undriven" ? $root_driver : [term_name $root_driver]}]
  lappend tree_rows [list $source $root_name {*}[lrange $entry 0 3] $reason $group]
}

# per group, most buffers first
set layer_names {M2 M3 M4 M5 M6 M7}
puts [format "repair %-40s %6s %8s %9s %9s %8s %7s %-16s  %s" group nets buffers wire_um span_um um/buf loads \
  fanout/wire/timing "layers [join $layer_names /] (%), kinds"]
set rows {}
dict for {group entries} $groups {
  set buffers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
  set wire [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
  set layers {}
  set kinds {}
  set reasons {fanout 0 wire 0 timing 0}
  foreach entry $entries {
    dict incr reasons [lindex $entry 6] [lindex $entry 0]
    dict for {layer amount} [lindex $entry 4] {
      dict incr layers $layer $amount
    }
    foreach kind [lindex $entry 5] {
      dict incr kinds $kind
    }
  }
  set layer_total [tcl::mathop::+ 0 {*}[dict values $layers]]
  set shares [join [lmap layer $layer_names {
    expr {[dict exists $layers $layer] && $layer_total ? round(100.0 * [dict get $layers $layer] / $layer_total) : 0}
  }] /]
  lappend rows [list $group [llength $entries] $buffers [expr {$wire / [llength $entries]}] \
    [mean [lmap entry $entries {lindex $entry 2}]] [expr {$buffers ? $wire / $buffers : 0.0}] \
    [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] [join [dict values $reasons] /] \
    "$shares [join [lsort -stride 2 -index 1 -integer -decreasing $kinds] { }]"]
}
set repair_total 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts [format "repair %-40s %6d %8d %9.1f %9.1f %8.1f %7d %-16s  %s" {*}$row]
  incr repair_total [lindex $row 2]
}
set reason_totals {fanout 0 wire 0 timing 0}
foreach row $tree_rows {
  dict incr reason_totals [lindex $row 6] [lindex $row 2]
}
puts "repair by reason: [join [lmap {reason count} $reason_totals {format "%s %d" $reason $count}] {, }]"
puts [format "tree %-44s %-36s %7s %9s %9s %6s %-7s %s" driver net buffers wire_um span_um loads reason group]
foreach row [lrange [lsort -integer -decreasing -index 2 $tree_rows] 0 29] {
  puts [format "tree %-44s %-36s %7d %9.1f %9.1f %6d %-7s %s" {*}$row]
}
puts "repair buffers classified: $repair_total of [llength [dict get $members repair_buffer]]"

# port buffers
# each is followed to its port and to the loads or driver on its other
# side; the slacks through it are those of this run's corner
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_point {bterm} {
  set location [$bterm getFirstPinLocation]
  return [expr {[lindex $location 0] == 1 ? [lrange $location 1 2] : {}}]
}
proc gap {a b} {
  expr {$a eq {} || $b eq {} ? -1.0 : double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}
proc worst_slack_through {pin delay} {
  set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
  return [expr {$path eq {} || [$path is_unconstrained] ? {} : [get_property $path slack]}]
}

set port_rows {}
set portless {}
set buffers_of_port {}
foreach inst [dict get $members port_buffer] {
  set name [plain_name $inst]
  set input [input_term $inst]
  set output [output_term $inst]
  set location [center_of $inst]
  set kind [expr {[string match input* $name] ? "input" : "output"}]
  set port {}
  set loads {}
  set length 0

  if {$kind eq "input"} {
    lassign [original_driver $inst] root_driver
    if {[string match port:* $root_driver]} {
      set port [string range $root_driver 5 end]
    }
    set queue [list [$output getNet]]
    while {$queue ne {}} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        incr length [$wire getLength]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[added_buffer [$iterm getInst]] && [set next [output_term [$iterm getInst]]] ne {}} {
          lappend queue [$next getNet]
        } else {
          lappend loads [lrange [$iterm getAvgXY] 1 end]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [pin_point $bterm]
      }
    }
    set far_side [expr {$loads eq {} ? {} : [lindex [lsort -real -index 0 [lmap load $loads {list [gap $location $load] $load}]] 0 1]}]
  } else {
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      set length [$wire getLength]
    }
    lassign [original_driver $inst] root_driver
    set far_side [expr {[string match port:* $root_driver] || $root_driver eq "undriven" ? {} : [lrange [$root_driver getAvgXY] 1 end]}]
    set loads [list 1]
  }
  set port [string map {\\[ [ \\] ]} $port]
  if {$port eq {}} {
    lappend portless $name
    continue
  }
  set bterm [expr {$port eq {} ? "NULL" : [$block findBTerm [string map {[ \\[ ] \\]} $port]]}]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm $port]
  }
  set pin_location [expr {$bterm eq "NULL" ? {} : [pin_point $bterm]}]
  dict lappend buffers_of_port $port $name

  set sta_pin [get_pins -quiet $name/[[$output getMTerm] getName]]
  set sta_net [get_nets -quiet [plain_name [$output getNet]]]
  set load [expr {$sta_net eq {} ? 0.0 : [get_property $sta_net capacitance]}]
  set setup [expr {$sta_pin eq {} ? {} : [worst_slack_through $sta_pin max]}]
  set hold [expr {$sta_pin eq {} ? {} : [worst_slack_through $sta_pin min]}]
  set bus [regsub {\[[0-9]+\]$} $port {}]
  lappend port_rows [list $kind $bus $port $name [[$inst getMaster] getName] [llength $loads] [expr {double($length) / $dbu}] \
    $load [gap $pin_location $location] [gap $pin_location $far_side] $setup $hold]
}

# per bus
puts [format "ports %-7s %-20s %6s %5s %7s %8s %8s %8s %8s %9s %9s" kind bus buffers HB fanout wire_um load_fF \
  pin_um far_um max_ps min_ps]
set by_bus {}
foreach row $port_rows {
  dict lappend by_bus [lrange $row 0 1] $row
}
foreach key [lsort [dict keys $by_bus]] {
  set rows [dict get $by_bus $key]
  set delay_cells [llength [lsearch -all [lmap row $rows {string match HB* [lindex $row 4]}] 1]]
  set setups [lsearch -all -inline -not [lmap row $rows {lindex $row 10}] {}]
  set holds [lsearch -all -inline -not [lmap row $rows {lindex $row 11}] {}]
  puts [format "ports %-7s %-20s %6d %5d %7.1f %8.1f %8.2f %8.1f %8.1f %9s %9s" {*}$key [llength $rows] $delay_cells \
    [median [lmap row $rows {lindex $row 5}]] [median [lmap row $rows {lindex $row 6}]] [median [lmap row $rows {lindex $row 7}]] \
    [median [lmap row $rows {lindex $row 8}]] [median [lmap row $rows {lindex $row 9}]] \
    [expr {$setups eq {} ? "-" : [format %.1f [tcl::mathfunc::min {*}$setups]]}] \
    [expr {$holds eq {} ? "-" : [format %.1f [tcl::mathfunc::min {*}$holds]]}]]
}

# buffers a port, and ports that carry none
set shares {}
dict for {port names} $buffers_of_port {
  dict incr shares [llength $names]
}
set bare {}
foreach bterm [$block getBTerms] {
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  if {![dict exists $buffers_of_port $name] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend bare $name
  }
}
puts "port buffers: [llength $port_rows] on [dict size $buffers_of_port] ports, buffers a port [join [lmap {count ports} [lsort -stride 2 -integer $shares] {format "%d: %d" $count $ports}] {, }]"
puts "ports without a port buffer: [llength $bare] ([join [lrange [lsort -dictionary $bare] 0 11] { }][expr {[llength $bare] > 12 ? " ..." : ""}])"
foreach row [lsort -index 2 -dictionary $port_rows] {
  puts [format "port_buffer %-6s %-22s %-14s %-22s %4d %8.1f %7.2f %7.1f %7.1f %9s %9s" {*}[lreplace $row 1 1] ]
}

# verdict
# every cell of the three classes must have been given a class
set faults {}
if {$unclassified ne {}} {
  lappend faults "[llength $unclassified] hold cells on no timed path, such as [lrange $unclassified 0 4]"
}
if {$undriven ne {}} {
  lappend faults "[llength $undriven] repair buffers with no driver, such as [lrange $undriven 0 4]"
}
if {$portless ne {}} {
  lappend faults "[llength $portless] port buffers on no port, such as [lrange $portless 0 4]"
}
set hold_classified [tcl::mathop::+ {*}[lmap class $hold_classes {set hold_cells($class)}]]
foreach {class classified} [list hold $hold_classified repair_buffer $repair_total port_buffer [llength $port_rows]] {
  set count [llength [dict get $members $class]]
  if {$classified != $count} {
    lappend faults "$classified of $count cells of class $class classified"
  }
}
set figure [format "%s at %s, %d hold cells, %d repair buffers in %d groups, %d port buffers on %d ports" $level $corners \
  $hold_classified $repair_total [dict size $groups] [llength $port_rows] [dict size $buffers_of_port]]
if {$faults eq {}} {
  puts "PASS overhead classes: $figure"
} else {
  puts "FAIL overhead classes: $figure; [join $faults {; }]"
  exit 1
}
