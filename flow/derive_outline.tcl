#!/usr/bin/env tclsh

set build [lindex $argv 0]
set flow [file dirname [file normalize [info script]]]
source $flow/levels/outline.tcl
set platform $env(FLOW_HOME)/platforms/asap7/lef

# cell sizes
foreach path [concat [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] \
                     $platform/fakeram7_128x64.lef $platform/fakeregfile_128x64.lef] {
  set file [open $path]
  set macro {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line - macro]} {
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line - width height] && $macro ne {}} {
      set area($macro) [expr {$width * $height}]
      set macro {}
    }
  }
  close $file
}

# cell, scan and memory area of a netlist
proc netlist_area {path} {
  set file [open $path]
  set cells 0
  set cell_area 0.0
  set scan_area 0.0
  set memory_area 0.0
  foreach line [split [read $file] \n] {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line - master] || ![info exists ::area($master)]} {
      continue
    }
    if {[string match fake* $master]} {
      set memory_area [expr {$memory_area + $::area($master)}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $::area($master)}]
    if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master - edge size flavor]} {
      set twin SDF${edge}x$size$flavor
      set scan_area [expr {$scan_area + $::area($twin) - $::area($master)}]
    }
  }
  close $file
  return [list $cells $cell_area $scan_area $memory_area]
}

# a width in whole sites that is an odd multiple of 0.024 um
proc snap_width {width} {
  set best {}
  set sites [expr {round($width / 0.054)}]
  for {set k [expr {$sites - 8}]} {$k <= $sites + 8} {incr k} {
    if {$k % 8 == 4 && ($best eq {} || abs($k * 0.054 - $width) < abs($best * 0.054 - $width))} {
      set best $k
    }
  }
  return [expr {$best * 0.054}]
}

# taps take about 0.3 % of a partition
set needed {}
foreach level {lane gain} {
  lassign [netlist_area $build/synth/$level/synth.v] cells cell_area scan_area memory_area
  set total [expr {($cell_area + $scan_area + $memory_area) * 1.003}]
  dict set needed $level [expr {$total / $utilization}]
  puts [format "%-5s %6d cells, %6.0f um2 with scan, %5.0f um2 of memories: %5.0f um2 / %.2f = %6.0f um2" \
    $level $cells [expr {$cell_area + $scan_area}] $memory_area $total $utilization [dict get $needed $level]]
}

# the lane height that brings the die nearest 2:1, in row pairs
set best {}
for {set pairs 200} {$pairs < 360} {incr pairs} {
  set height [expr {$pairs * 0.54}]
  set lane [snap_width [expr {[dict get $needed lane] / $height}]]
  set gain [snap_width [expr {[dict get $needed gain] / ($height - 15.12)}]]
  set width [expr {4 * $lane + $gain + 4 * $channel}]
  set aspect [expr {$width / ($south_margin + $height + $strip)}]
  if {$best eq {} || abs($aspect - 2) < abs([lindex $best 0] - 2)} {
    set best [list $aspect $height $lane $gain $width]
  }
}
lassign $best aspect height lane gain width
puts [format "lane  %.3f x %.2f um, %.1f %%" $lane $height [expr {100 * [dict get $needed lane] * $utilization / ($lane * $height)}]]
puts [format "gain  %.3f x %.2f um, %.1f %%" $gain [expr {$height - 15.12}] \
  [expr {100 * [dict get $needed gain] * $utilization / ($gain * ($height - 15.12))}]]
puts [format "top   %.3f x %.2f um, %.2f:1, with a strip of %.2f um" $width \
  [expr {$south_margin + $height + $strip}] $aspect $strip]
