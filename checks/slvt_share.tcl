source [file join [file dirname [info script]] levels.tcl]
set build [lindex $argv 0]
set limit 35.0

# netlists
# the chosen view of each level, or a netlist given as LEVEL=FILE
set netlists {}
foreach level $levels {
  set view [level_view $build $level]
  if {$view ne {}} {
    puts [describe_view $view]
    dict set netlists $level [dict get $view netlist]
  }
}
foreach override [lrange $argv 1 end] {
  lassign [split $override =] level file
  puts "$level: netlist $file"
  dict set netlists $level $file
}

# cells of each flavour, fill, taps and decaps left out as the flow's own
# count leaves them
set faults {}
set copies {}
foreach level $levels {
  if {![dict exists $netlists $level] || ![file readable [dict get $netlists $level]]} {
    puts "FAIL SLVT share: no netlist of $level"
    exit 1
  }
  set counts [dict create R 0 L 0 SL 0]
  set channel [open [dict get $netlists $level]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line - cell flavour]} {
      if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        dict incr counts $flavour
      }
    } elseif {[regexp {^\s*([a-z_]+)\s+\S+\s*\(} $line - master] && $master in $partitions} {
      dict incr copies $master
    }
  }
  close $channel
  dict set level_counts $level $counts
}

set total [dict create R 0 L 0 SL 0]
foreach level $levels {
  set counts [dict get $level_counts $level]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    puts "FAIL SLVT share: no cells in the netlist of $level"
    exit 1
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set times 1
  if {$level in $partitions} {
    set times [expr {[dict exists $copies $level] ? [dict get $copies $level] : 0}]
  }
  puts [format "%-8s %6d cells: RVT %6d, LVT %6d, SLVT %6d (%.1f%%), %d placed" $level $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $times]
  if {$share > $limit} {
    lappend faults [format "%s at %.1f%%" $level $share]
  }
  dict for {flavour count} $counts {
    dict incr total $flavour [expr {$count * $times}]
  }
}
set cells [tcl::mathop::+ {*}[dict values $total]]
set share [expr {100.0 * [dict get $total SL] / $cells}]
if {$share > $limit} {
  lappend faults [format "all levels at %.1f%%" $share]
}
set figure [format "SLVT %.1f%% of %d cells over all levels (limit %.0f%%)" $share $cells $limit]
if {$faults eq {}} {
  puts "PASS SLVT share: $figure"
} else {
  puts "FAIL SLVT share: $figure; over the limit: [join $faults {, }]"
  exit 1
}
