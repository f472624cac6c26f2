set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
foreach input [list $database $spef] {
  if {![file exists $input]} {
    puts "FAIL overhead classes: no $input"
    exit 1
  }
}

# fast corner, with the flow's constraints, which time shift and functional
# paths together as hold repair saw them
set corners [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
source [file dirname [info script]]/../flow/libraries.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file dirname [info script]]/cell_classes.tcl

set unknown {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  if {[string match unknown:* $class]} {
    lappend unknown [string range $class 8 end]
    continue
  }
  # the database escapes brackets in names, and the timer does not
  set name [string map {\\[ [ \\] ]} [$inst getName]]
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

# netlist helpers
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
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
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

# clock arrivals at FF, early, at the flops and at each memory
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
  foreach name [regexp -all -inline {\s(hold[0-9]+)\s*\(} [read $file]] {
    if {![string match *(* $name]} {
      dict set early_cells $name 1
    }
  }
  close $file
  puts "hold cells at the clock tree stage ($::env(STAGE_NETLIST)): [dict size $early_cells]"
}

# hold cells by the path they fix
# the worst hold path through a cell at FF is taken as the one that it was
# put in for; its endpoint and startpoint give the class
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
    incr hold_cells(other)
    incr hold_early(other) [dict exists $early_cells $name]
    puts "unconstrained hold cell: $name"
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

# causes at FF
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
