set level $::env(LEVEL)
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "FAIL cell breakdown: no database $database"
  exit 1
}
source [file dirname [info script]]/../flow/levels/$level.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file dirname [info script]]/cell_classes.tcl

set classes {logic remapped_logic scan_flop flop clock_gate clock_buffer scan_enable port_buffer repair_buffer
             hold tap spare tie memory partition filler}
foreach class $classes {
  set count($class) 0
  set delay_cells($class) 0
}
set unknown {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  if {[string match unknown:* $class]} {
    lappend unknown [string range $class 8 end]
    continue
  }
  set class_of([$inst getName]) $class
  incr count($class)
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_cells($class)
  }
}
if {$unknown ne {}} {
  puts "FAIL cell breakdown: [llength $unknown] cells of an unknown generated name, such as [lrange $unknown 0 4]"
  exit 1
}

# table
# fillers stand apart and count in no total
set total 0
foreach class $classes {
  if {$class ne "filler"} {
    incr total $count($class)
  }
}
puts "cells of $level from $database"
foreach class $classes {
  set share [expr {$class eq "filler" ? "" : [format "%.1f %%" [expr {100.0 * $count($class) / max($total, 1)}]]}]
  puts [format "class %-15s %7d  %7s  HB %d" $class $count($class) $share $delay_cells($class)]
}
puts [format "class %-15s %7d" total $total]

# buffer chains into the partitions
# each net into a partition pin is traced back through repair and hold
# buffers to its own driver, and the tree that this driver feeds is then
# measured: buffers, routed wire of every net in it, the span of the driver
# and the final loads, and those loads
if {$partitions eq {}} {
  puts "PASS cell breakdown: $level"
  exit 0
}
proc chain_buffer {inst} {
  global class_of
  set name [$inst getName]
  expr {[info exists class_of($name)] && $class_of($name) in {repair_buffer hold}}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}
proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" || $wire eq "" ? 0 : [$wire getLength]}
}

set roots {}
foreach inst [$block getInsts] {
  if {$class_of([$inst getName]) ne "partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    while {[set driver [driver_of $net]] ne {} && [chain_buffer [$driver getInst]]} {
      set net [input_net [$driver getInst]]
    }
    dict set roots [$net getName] $net
  }
}

set chains {}
set plain {}
set buses {}
dict for {name root} $roots {
  set driver [driver_of $root]
  if {$driver ne {}} {
    set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set points [list [$driver getAvgXY]]
  } else {
    set bterms [$root getBTerms]
    set source [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
    set points {}
    foreach bterm $bterms {
      lappend points [$bterm getFirstPinLocation]
    }
  }
  set buffers 0
  set holds 0
  set length 0
  set partition_pins 0
  set pin_names {}
  set other_loads 0
  set queue [list $root]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr length [wire_length $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[chain_buffer $inst]} {
        if {$class_of([$inst getName]) eq "hold"} {
          incr holds
        } else {
          incr buffers
        }
        set next [output_net $inst]
        if {$next ne {}} {
          lappend queue $next
        }
        continue
      }
      lappend points [$iterm getAvgXY]
      if {$class_of([$inst getName]) eq "partition"} {
        incr partition_pins
        lappend pin_names [[$iterm getMTerm] getName]
      } else {
        incr other_loads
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
  set pin_names [lsort -unique $pin_names]
  set label [expr {[llength $pin_names] == 1 ? [lindex $pin_names 0] : "[lindex $pin_names 0]+[expr {[llength $pin_names] - 1}]"}]
  set row [list $label $name $source $buffers $holds [expr {double($length) / $dbu}] $span $partition_pins $other_loads]
  set bus [regsub {\[[0-9]+\].*$} [lindex $pin_names 0] {}]
  dict lappend buses $bus [list $buffers $holds [lindex $row 5] [lindex $row 6] $partition_pins]
  if {$buffers + $holds > 0} {
    lappend chains $row
  } else {
    lappend plain $row
  }
}

puts "partition nets: [dict size $roots] driven nets, [llength $chains] with buffers, [llength $plain] without"
# per bus of partition pins, buffered or not
puts [format "bus %-16s %6s %8s %5s %9s %9s %9s %7s" bus nets buffers hold wire_um max_um span_um um/buf]
dict for {bus rows} $buses {
  set buffers [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]]
  set holds [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]
  set lengths [lmap row $rows {lindex $row 2}]
  set spans [lmap row $rows {lindex $row 3}]
  set wire [tcl::mathop::+ {*}$lengths]
  puts [format "bus %-16s %6d %8d %5d %9.1f %9.1f %9.1f %7s" $bus [llength $rows] $buffers $holds \
    [expr {$wire / [llength $rows]}] [tcl::mathfunc::max {*}$lengths] \
    [expr {[tcl::mathop::+ {*}$spans] / [llength $rows]}] \
    [expr {$buffers ? [format %.1f [expr {$wire / $buffers}]] : "-"}]]
}
puts [format "chain %-28s %-12s %-24s %7s %5s %9s %9s %6s %6s" pin net driver buffers hold wire_um span_um pins other]
foreach row [lsort -real -decreasing -index 5 $chains] {
  puts [format "chain %-28s %-12s %-24s %7d %5d %9.1f %9.1f %6d %6d" {*}$row]
}
foreach row [lsort -real -decreasing -index 5 $plain] {
  puts [format "plain %-28s %-12s %-24s %7d %5d %9.1f %9.1f %6d %6d" {*}$row]
}
puts "PASS cell breakdown: $level"
