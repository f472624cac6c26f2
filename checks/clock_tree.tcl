set corners slow
source [file join [file dirname [info script]] flat_design.tcl]
if {$missing ne {}} {
  puts "FAIL clock tree: [join $missing {; }]"
  exit 1
}
if {!$trees_built} {
  puts "FAIL clock tree: clock trees not built in [join $unbuilt {, }]"
  exit 1
}

# insertion and skew are properties of the tree, so they are read at the
# slow corner without the variation derates
unset_timing_derate

# every flop and memory clock pin on clk, whichever level it is in
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set flops [llength $sinks]
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  lappend sinks {*}[get_pins -of_objects $memory -filter "is_clock == 1"]
}
set memories [expr {[llength $sinks] - $flops}]

# registers that no clock reaches
set clocked {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [all_clocks]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# rising arrival of clk at each pin, grouped by the instance of its level
set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq {} || ![string is double $arrival] || $arrival > 1e9} {
    lappend unclocked $name
    continue
  }
  set group top
  foreach {master names} $instances {
    foreach inst $names {
      if {[string match $inst/* $name]} {
        set group $inst
      }
    }
  }
  dict lappend arrivals $group [list $arrival $name]
}

set all {}
dict for {group entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  lappend all {*}$entries
  set times [lmap entry $entries {lindex $entry 0}]
  puts [format "%-8s %5d pins: %6.1f to %6.1f ps, mean %6.1f" $group [llength $entries] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set all [lsort -real -index 0 $all]
foreach entry [lrange $all 0 2] {
  puts [format "earliest %6.1f ps %s" {*}$entry]
}
foreach entry [lrange $all end-2 end] {
  puts [format "latest   %6.1f ps %s" {*}$entry]
}
foreach name [lrange $unclocked 0 9] {
  puts "no clock at $name"
}

set insertion [lindex $all end 0]
set skew [expr {$insertion - [lindex $all 0 0]}]
set figure [format "insertion %.1f ps (limit 595), skew %.1f ps (limit 100) over %d flop and %d memory clock pins, nominal SS" \
  $insertion $skew [expr {[llength $all] - $memories}] $memories]
set faults {}
if {$insertion > 595} {
  lappend faults "insertion over 595 ps"
}
if {$skew > 100} {
  lappend faults "skew over 100 ps"
}
if {$unclocked ne {}} {
  lappend faults "[llength $unclocked] register clock pins without a clock"
}
if {$no_parasitics ne {}} {
  lappend faults "no parasitics for [join $no_parasitics {, }]"
}
if {$faults eq {}} {
  puts "PASS clock tree: $figure ($sources)"
} else {
  puts "FAIL clock tree: $figure; [join $faults {, }] ($sources)"
  exit 1
}
