set levels {ellijay gain lane}
set partitions {gain lane}

# the final netlist of a level, else the latest placed one; a stage older
# than the one before it is left over from an earlier run
proc level_view {build level} {
  set view {}
  foreach stage {3_place_global 3_place 4_cts final} {
    set netlist $build/$level/$stage.v
    if {![file exists $netlist]} {
      continue
    }
    if {$view ne {} && [file mtime $netlist] < [file mtime [dict get $view netlist]]} {
      continue
    }
    set view [dict create level $level stage $stage netlist $netlist odb $build/$level/$stage.odb spef {}]
  }
  if {$view eq {}} {
    return {}
  }
  set spef $build/$level/final.spef
  if {[dict get $view stage] eq "final" && [file exists $spef]
      && [file mtime $spef] >= [file mtime [dict get $view netlist]]} {
    dict set view spef $spef
  }
  return $view
}

proc describe_view {view} {
  set text "[dict get $view level]: [dict get $view stage] netlist [dict get $view netlist]"
  if {[dict get $view stage] ne "final"} {
    append text " (no final netlist)"
  }
  return $text
}
