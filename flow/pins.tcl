set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side_of {north top south bottom west left east right}
set horizontal {}
set vertical {}
foreach layer $pin_layers {
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}

# aligned pins
# each takes the mean x of the partition pins on its net, so a sample bit
# stands under its lane's pin and a shared bit under the middle of them
set aligned {}
if {[info exists aligned_pins]} {
  lassign $aligned_pins pattern edge
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set xs {}
    set layer {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[lsearch $partitions [[[$iterm getInst] getMaster] getName]] < 0} {
        continue
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
        }
      }
    }
    if {$xs eq {}} {
      error "$name reaches no partition pin"
    }
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set index [lsearch -bisect -integer $tracks $x]
    if {$index < 0 || ($index + 1 < [llength $tracks]
                       && [lindex $tracks [expr {$index + 1}]] - $x < $x - [lindex $tracks $index])} {
      incr index
    }
    set x [lindex $tracks $index]
    set y [expr {$edge eq "south" ? 0 : [[$block getDieArea] yMax]}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -force_to_die_boundary
    lappend aligned $name
  }
}

# pins at set places
# each stands at a share of its edge's length from the west or south end
set spotted {}
if {[info exists pin_spots]} {
  set die [$block getDieArea]
  foreach spot $pin_spots {
    lassign $spot name edge share
    if {$edge in {north south}} {
      set x [expr {$share * [$die dx] / double($dbu)}]
      set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : 0.0}]
      set layer [lindex $vertical 0]
    } else {
      set x [expr {$edge eq "east" ? [$die xMax] / double($dbu) : 0.0}]
      set y [expr {$share * [$die dy] / double($dbu)}]
      set layer [lindex $horizontal 0]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend spotted $name
  }
}

# fields
set fields {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $aligned || $name in $spotted} {
    continue
  }
  set index 0
  foreach field $pin_fields {
    if {[string match [lindex $field 0] $name]} {
      dict lappend fields $index $name
      break
    }
    incr index
  }
  if {$index == [llength $pin_fields]} {
    error "pin $name has no field"
  }
}
dict for {index names} $fields {
  lassign [lindex $pin_fields $index] - edge low high
  set_io_pin_constraint -pin_names $names -region [dict get $side_of $edge]:$low-$high
}

# memory keep-outs
# no pin stands in front of a memory less than 20 um from its edge, its halo
# and 0.2 um for the pin's own width included
set excludes {}
set die [$block getDieArea]
set reach [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [lsearch $partitions [[$inst getMaster] getName]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round(($macro_halo + 0.2) * $dbu)}]
  set x_span [format %.3f-%.3f [expr {max([$box xMin] - $halo, [$die xMin]) / double($dbu)}] \
                [expr {min([$box xMax] + $halo, [$die xMax]) / double($dbu)}]]
  set y_span [format %.3f-%.3f [expr {max([$box yMin] - $halo, [$die yMin]) / double($dbu)}] \
                [expr {min([$box yMax] + $halo, [$die yMax]) / double($dbu)}]]
  if {[$die yMax] - [$box yMax] < $reach} {lappend excludes -exclude top:$x_span}
  if {[$box yMin] - [$die yMin] < $reach} {lappend excludes -exclude bottom:$x_span}
  if {[$box xMin] - [$die xMin] < $reach} {lappend excludes -exclude left:$y_span}
  if {[$die xMax] - [$box xMax] < $reach} {lappend excludes -exclude right:$y_span}
}

# keep-outs of the settings
if {[info exists pin_keepouts]} {
  foreach keepout $pin_keepouts {
    lassign $keepout edge low high
    set length [expr {($edge in {north south} ? [$die dx] : [$die dy]) / double($dbu)}]
    lappend excludes -exclude [dict get $side_of $edge]:[format %.3f-%.3f [expr {max($low, 0)}] [expr {min($high, $length)}]]
  }
}

set layer_options {}
if {$horizontal ne {}} {lappend layer_options -hor_layers $horizontal}
if {$vertical ne {}} {lappend layer_options -ver_layers $vertical}
place_pins {*}$layer_options {*}$excludes -min_distance 1 -min_distance_in_tracks

# pins of an earlier layout
# a level that sets pin_reference takes every signal pin's layer, shape and
# place from the routed DEF that PIN_REFERENCE_DEF names
if {[info exists pin_reference] && $pin_reference} {
  source [file dirname [info script]]/pin_reference.tcl
  place_pins_from_def $::env(PIN_REFERENCE_DEF)
}
