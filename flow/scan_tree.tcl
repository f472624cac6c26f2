# scan chains ordered by the built clock tree
# every chain of a domain is cut loose and stitched again, so that a scan
# input is fed from a flop on the same leaf net wherever it can be, and from
# a leaf of the same branch where a chain must leave its leaf

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the net on the inner side of a port's buffer, or the port's own net
proc port_side_net {name} {
  set net [port_net $name]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]
        && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  set driver [driver_of $net]
  if {$driver ne {} && [regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# buffers left with no load are removed, back to the cell that drives them
proc remove_unloaded_repeaters {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [$inst isDoNotTouch] || [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      if {[string match scan_link_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# the net that drives a leaf's buffer, or the leaf itself behind a clock gate
proc parent_net {leaf} {
  set driver [driver_of $leaf]
  if {$driver eq {} || [[$driver getInst] findITerm A] eq "NULL"} {
    return $leaf
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# leaf nets of a domain's flops, grouped under the net that drives their
# leaf buffers
proc leaf_groups {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set branches {}
  dict for {leaf members} $leaves {
    dict lappend branches [parent_net $leaf] $members
  }
  return [dict values $branches]
}

proc mean_point {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# nearest neighbour from a start point, over a set of points
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_gap {}
    set index 0
    foreach item $items {
      set gap [distance $here [lindex $item 0]]
      if {$best_gap eq {} || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
    set items [lreplace $items $best $best]
  }
  return $order
}

# branches in stripes away from the scan ports' edge, leaves within a branch
# and flops within a leaf by nearest neighbour
proc tree_order {flops bits stripe_width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set port [center [$block findBTerm scan_in\[[lindex $bits 0]\]]]
  set ports_vertical [expr {[lindex $port 1] > [$die yMax] - 1000 || [lindex $port 1] < [$die yMin] + 1000}]
  set keyed {}
  foreach branch [leaf_groups $flops] {
    lassign [mean_point [concat {*}$branch]] x y
    if {$ports_vertical} {
      set stripe [expr {int($x / $stripe_width)}]
      set along [expr {$stripe % 2 ? -$y : $y}]
    } else {
      set stripe [expr {int($y / $stripe_width)}]
      set along [expr {$stripe % 2 ? -$x : $x}]
    }
    lappend keyed [list $stripe $along $branch]
  }
  set ordered {}
  set here $port
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set leaves [lmap leaf [lindex $item 2] {list [mean_point $leaf] $leaf}]
    foreach leaf [nearest_order $leaves $here] {
      set points [lmap flop $leaf {list [center $flop] $flop}]
      set members [nearest_order $points $here]
      lappend ordered {*}$members
      set here [center [lindex $members end]]
    }
  }
  return $ordered
}

# one domain's chains anew, of equal length, each from the free port pair
# nearest its ends
proc restitch_domain {flops bits stripe_width} {
  set block [ord::get_db_block]
  foreach flop $flops {
    set input [$flop findITerm SI]
    set net [$input getNet]
    if {$net ne "NULL"} {
      $input disconnect
      remove_unloaded_repeaters $net
    }
  }

  set ordered [tree_order $flops $bits $stripe_width]
  set count [llength $bits]
  set total [llength $ordered]
  set free $bits
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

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

    set net [port_side_net scan_in\[$bit\]]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $output connect $net
      }
    }
    connect_scan_out $bit $net
    lappend lengths $bit [llength $members]
  }
  return $lengths
}

# the end of a chain onto its scan_out port, through the port's buffer
proc connect_scan_out {bit net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$bit\]]
  set driver [driver_of [$bterm getNet]]
  if {$driver ne {} && [regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      remove_unloaded_repeaters $old
    }
    return
  }
  drive_port scan_out\[$bit\] $net
}

proc restitch_scan_chains {chains exclude stripe_width} {
  set domains {}
  foreach flop [scan_flops] {
    if {[matches_any [$flop getName] $exclude]} {
      continue
    }
    dict lappend domains [clock_root [$flop findITerm CLK]] $flop
  }
  dict for {domain bits} $chains {
    set lengths [restitch_domain [dict get $domains $domain] $bits $stripe_width]
    puts "scan: $domain chains after the tree (bit length) $lengths"
  }
}

# scan inputs fed from a flop of another leaf net, and of another branch
proc report_scan_hops {} {
  set hops 0
  set leaf_changes 0
  set branch_changes 0
  foreach flop [scan_flops] {
    set driver [driver_of [[$flop findITerm SI] getNet]]
    if {$driver eq {} || [[$driver getInst] findITerm CLK] eq "NULL"} {
      continue
    }
    incr hops
    set from [[[$driver getInst] findITerm CLK] getNet]
    set to [[$flop findITerm CLK] getNet]
    if {$from ne $to} {
      incr leaf_changes
      if {[parent_net $from] ne [parent_net $to]} {
        incr branch_changes
      }
    }
  }
  puts "scan: $hops flop to flop hops, $leaf_changes change leaf net, $branch_changes change branch"
}
