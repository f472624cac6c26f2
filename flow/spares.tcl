set spare_gates {NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2}

# one row of spare cells on free sites near (x, y), every input tied low by
# a tie cell of its own; the cells are fixed where they stand, so that
# legalization cannot pull a cluster apart, and gates and ties are kept,
# while the flop stays free for the clock tree
proc add_spare_row {prefix cells x y clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [concat TIELOx1 $cells]
  set width 0
  foreach cell $masters {
    incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
  }
  set x [free_run $x $y $width]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set placed [list $tie]
  set index 0
  foreach cell $cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_$index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect $low
      }
    }
    lappend placed $inst
    incr index
  }
  set area 0
  foreach inst $placed {
    set master [$inst getMaster]
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {![string match SDF* [$master getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  return $area
}

# rows by their y, each a list of {x_min x_max site orient}, and the spans
# that fixed cells, blockages and placed spares hold in them
proc map_rows {} {
  set block [ord::get_db_block]
  array unset ::row_spans
  array unset ::taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::row_spans([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }

  # fixed cells may not stand under a hard or partial blockage
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach y [array names ::row_spans] {
      if {$y + 270 > [$box yMin] && $y < [$box yMax]} {
        lappend ::taken($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc row_orient {y} {
  return [lindex $::row_spans($y) 0 3]
}

# the start of the free run of `width` nearest x in the row at y, which is
# then taken unless told otherwise
proc free_run {x y width {reserve 1}} {
  set spans {}
  foreach span $::row_spans($y) {
    lassign $span x_min x_max
    lappend spans [list [expr {$x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0)}] $span]
  }
  foreach entry [lsort -integer -index 0 $spans] {
    lassign [lindex $entry 1] x_min x_max site
    set home [expr {min(max($x, $x_min), $x_max - $width)}]
    for {set k 0} {$k < 800} {incr k} {
      set step [expr {($k % 2 ? -1 : 1) * (($k + 1) / 2)}]
      set start [expr {$x_min + (($home - $x_min) / $site + $step) * $site}]
      if {$start < $x_min || $start + $width > $x_max} {
        continue
      }
      set clear 1
      if {[info exists ::taken($y)]} {
        foreach held $::taken($y) {
          if {$start < [lindex $held 1] && $start + $width > [lindex $held 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        if {$reserve} {
          lappend ::taken($y) [list $start [expr {$start + $width}]]
        }
        return $start
      }
    }
  }
  error "no free run of $width at ($x, $y)"
}

# the y of the row nearest to y
proc nearest_row {y} {
  set best {}
  foreach row_y [array names ::row_spans] {
    if {$best eq {} || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

# clusters chosen greedily from places 5 um apart on every ninth row, each time
# the one that covers the most points of the core (1 um grid, partitions left
# out) not yet within `reach` (Manhattan) of a cluster; a cluster is a row of
# cells, and a margin of 2 um allows for legalization
proc place_spare_clusters {reach clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set limit [expr {round(($reach - 2.0) * $dbu)}]
  map_rows
  set step [expr {5 * $dbu}]
  set cells [concat $::spare_gates SDFHx1 TIELOx1]
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
  }

  # places
  set places {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set last [expr {[$box xMax] - $width}]
    if {$last < [$box xMin] || ([$box yMin] / [$box getDY]) % 9 != 0} {
      continue
    }
    for {set x [$box xMin]} {$x < $last + $step} {incr x $step} {
      if {![catch {free_run [expr {min($x, $last)}] [$box yMin] $width 0} start]} {
        lappend places [list $start [$box yMin]]
      }
    }
  }
  set places [lsort -unique $places]
  set bucket_size [expr {$limit + $width}]
  set index 0
  foreach place $places {
    lassign $place x y
    lappend bucket([expr {$x / $bucket_size}],[expr {$y / $bucket_size}]) $index
    set covers($index) {}
    incr index
  }

  # points and the places that cover them
  set holes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [lsearch $::partitions [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set points 0
  for {set x [expr {[$die xMin] + $dbu / 2}]} {$x < [$die xMax]} {incr x $dbu} {
    for {set y [expr {[$die yMin] + $dbu / 2}]} {$y < [$die yMax]} {incr y $dbu} {
      if {[inside_any $holes $x $y]} {
        continue
      }
      set bx [expr {$x / $bucket_size}]
      set by [expr {$y / $bucket_size}]
      set found 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {![info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} {
            continue
          }
          foreach candidate $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
            lassign [lindex $places $candidate] px py
            set gap [expr {($x < $px ? $px - $x : ($x > $px + $width ? $x - $px - $width : 0)) + abs($py - $y)}]
            if {$gap <= $limit} {
              lappend covers($candidate) $points
              lappend covered_by($points) $candidate
              set found 1
            }
          }
        }
      }
      if {!$found} {
        error "no row lies within $reach um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      }
      incr points
    }
  }

  # greedy cover
  foreach candidate [array names covers] {
    set count($candidate) [llength $covers($candidate)]
  }
  set open $points
  set chosen {}
  while {$open > 0} {
    set best -1
    set best_count 0
    foreach candidate [array names count] {
      if {$count($candidate) > $best_count} {
        set best $candidate
        set best_count $count($candidate)
      }
    }
    lappend chosen [lindex $places $best]
    foreach point $covers($best) {
      if {[info exists taken($point)]} {
        continue
      }
      set taken($point) 1
      incr open -1
      foreach candidate $covered_by($point) {
        incr count($candidate) -1
      }
    }
  }

  set area 0
  set index 0
  foreach place $chosen {
    set area [expr {$area + [add_spare_row spare_$index [lrange $cells 0 end-1] {*}$place $clock]}]
    incr index
  }
  puts "spares: $index clusters cover $points points, [format %.1f [expr {$area / double($dbu * $dbu)}]] um2"
  return [expr {$area / double($dbu * $dbu)}]
}

proc inside_any {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the floor of revision B: a group of gates around the middle of a register
proc place_spare_group {pattern group clock} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [$box yMin]
    }
  }
  if {$xs eq {}} {
    error "no register matches $pattern"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set cells {}
  dict for {cell count} $group {
    lappend cells {*}[lrepeat $count $cell]
  }

  # four rows of at most seven gates, centred on the register
  set dbu [$block getDbUnitsPerMicron]
  set row_height 270
  map_rows
  set y [nearest_row $y]
  set area 0
  set row 0
  for {set first 0} {$first < [llength $cells]} {incr first 7} {
    set members [lrange $cells $first [expr {$first + 6}]]
    set area [expr {$area + [add_spare_row spare_floor_$row $members \
      [expr {$x - 1500}] [nearest_row [expr {$y + ($row - 2) * $row_height}]] $clock]}]
    incr row
  }
  puts "spares: floor group of [llength $cells] gates at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  return [expr {$area / double($dbu * $dbu)}]
}
