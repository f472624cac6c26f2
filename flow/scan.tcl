# instances of a master in the order of their names
proc instances_of {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# every flop becomes its scan twin (DFFHQNx2 -> SDFHx2); odb cannot swap
# masters whose pins differ, so each flop is built anew under its own name
proc replace_scan_flops {exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set count 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master - edge size flavor]} {
      if {[regexp {^DFF[HL]Qx} $master]} {
        error "[$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    set twin [$db findMaster SDF${edge}x$size$flavor]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops replaced, $kept left out of scan"
}

# the port whose clock reaches a pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the flops of a domain are ordered along stripes that run away from the
# edge of the scan ports, alternating in direction, and cut into chains of
# equal length; each chain starts at the end nearer to a free scan_in port
proc stitch_domain {flops bits stripe_width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set port_y [lindex [center [$block findBTerm scan_in\[[lindex $bits 0]\]]] 1]
  set ports_vertical [expr {$port_y > [$die yMax] - 1000 || $port_y < [$die yMin] + 1000}]
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    if {$ports_vertical} {
      set stripe [expr {int($x / $stripe_width)}]
      set along [expr {$stripe % 2 ? -$y : $y}]
    } else {
      set stripe [expr {int($y / $stripe_width)}]
      set along [expr {$stripe % 2 ? -$x : $x}]
    }
    lappend keyed [list $stripe $along $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set count [llength $bits]
  set total [llength $ordered]
  set free $bits
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # nearest free port pair
    set best {}
    foreach bit $free {
      set port [center [$block findBTerm scan_in\[$bit\]]]
      foreach {end reverse} [list [lindex $members 0] 0 [lindex $members end] 1] {
        set gap [distance $port [center $end]]
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $bit $reverse]
        }
      }
    }
    lassign $best - bit reverse
    set free [lsearch -all -inline -not -exact $free $bit]
    if {$reverse} {
      set members [lreverse $members]
    }

    set net [port_net scan_in\[$bit\]]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $output connect $net
      }
    }
    drive_port scan_out\[$bit\] $net
    lappend lengths $bit [llength $members]
  }
  return $lengths
}

# a scan_out port that the netlist ties low is cut from its tie cell and
# driven by the end of its chain
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach term [$old getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach term [$old getITerms] {
        set inst [$term getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# chains by clock domain, and the partitions' chains wired through to
# their bits of the top's scan ports, instances of a master taken in the
# order of their names
proc stitch_scan_chains {chains through exclude stripe_width} {
  set block [ord::get_db_block]
  set domains {}
  foreach flop [scan_flops] {
    if {[matches_any [$flop getName] $exclude]} {
      continue
    }
    dict lappend domains [clock_root [$flop findITerm CLK]] $flop
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chains $domain]} {
      error "[llength [dict get $domains $domain]] scan flops on clock '$domain', which has no chains"
    }
  }
  set report {}
  dict for {domain bits} $chains {
    if {![dict exists $domains $domain]} {
      error "no scan flops on clock $domain"
    }
    set lengths [stitch_domain [dict get $domains $domain] $bits $stripe_width]
    puts "scan: $domain chains (bit length) $lengths"
    lappend report $domain $lengths
  }

  set index_of {}
  foreach {master bits} $through {
    set inst [lindex [instances_of $master] [expr {[dict exists $index_of $master] ? [dict get $index_of $master] : 0}]]
    dict incr index_of $master
    set index 0
    foreach bit $bits {
      set input [$inst findITerm scan_in\[$index\]]
      if {[$input getNet] ne [port_net scan_in\[$bit\]]} {
        $input disconnect
        $input connect [port_net scan_in\[$bit\]]
      }
      set output [$inst findITerm scan_out\[$index\]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_through_[$inst getName]_$index"]
        $output connect $net
      }
      drive_port scan_out\[$bit\] $net
      incr index
    }
  }
  return $report
}

# scan_en reaches every flop through a tree of buffers, built by cutting the
# loads across their longer side until each group fits one buffer
proc buffer_tree {net master fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list [center $term] $term]
    }
  }
  set level 0
  set buffers {}
  while {[llength $loads] > $fanout} {
    set groups [split_loads $loads $fanout]
    set next {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_en_buffer_${level}_$index"]
      set output [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load point term
        $term disconnect
        $term connect $output
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [list [list $x $y] [$buffer findITerm A]]
      lappend buffers $buffer
      incr index
    }
    set loads $next
    incr level
  }
  puts "scan: [llength $buffers] buffers over $level levels on [$net getName]"
  return $buffers
}

proc split_loads {loads fanout} {
  set count [llength $loads]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0 0}]
  set ys [lmap load $loads {lindex $load 0 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $loads]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [split_loads [lrange $sorted $cut end] $fanout]]
}
