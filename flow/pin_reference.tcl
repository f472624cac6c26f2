# signal pins taken from another layout's DEF
# a stepping that must drop in for an earlier one gives each signal port the
# layer, shape, place and status that it has in that layout, where a fixed
# pin is one that the router must reach as it stands; a port missing on
# either side, or a pin of more than one shape, stops the stage

proc reference_pins {def} {
  set file [open $def]
  set text [read $file]
  close $file
  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  if {$first < 0 || $last < 0} {
    error "no PINS section in $def"
  }
  set pins {}
  foreach record [split [string range $text $first $last] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $record -> name]} {
      continue
    }
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $record]} {
      continue
    }
    set layers [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $record]
    if {[llength $layers] != 6} {
      error "pin $name of $def has [expr {[llength $layers] / 6}] shapes, not one"
    }
    if {![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} $record -> status x y]} {
      error "pin $name of $def has no place facing north"
    }
    lassign $layers - layer x1 y1 x2 y2
    dict set pins [string map {\\ {}} $name] [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
  }
  return $pins
}

proc place_pins_from_def {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pins [reference_pins $def]
  set placed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      error "port $name has no pin in $def"
    }
    lassign [dict get $pins $name] layer x1 y1 x2 y2 status
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    dict unset pins $name
    incr placed
  }
  if {[dict size $pins]} {
    error "pins of $def with no port here: [join [lrange [dict keys $pins] 0 9] {, }]"
  }
  puts "pins: $placed signal pins placed as in $def"
}
