lassign $argv output
set sources [lrange $argv 1 end]

# modules and primitives of the kit's models, each kept once
set primitives {}
set modules {}
foreach source $sources {
  set channel [open $source]
  set kind {}
  while {[gets $channel line] >= 0} {
    if {$kind eq {} && [regexp {^(primitive|module)\s+([A-Za-z0-9_]+)} $line - kind name]} {
      set block {}
    }
    if {$kind eq {}} {
      continue
    }

    # Every flop's output is delayed by one time step. In a zero-delay clock
    # tree a flop more buffers down the tree would otherwise take the value
    # that its neighbour has just stored.
    if {$kind eq "module" && [regexp {^(DFF|SDF)} $name]} {
      regsub {^(\s*)buf \((QN?),} $line {\1buf #(0.01) (\2,} line
    }
    append block $line \n
    if {[regexp "^end$kind" $line]} {
      if {![dict exists [set ${kind}s] $name]} {
        dict set ${kind}s $name $block
      }
      set kind {}
    }
  }
  close $channel
}

# the kit models RVT cells alone, and the LVT and SLVT cells of the same
# names behave alike
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
foreach block [dict values $primitives] {
  puts -nonewline $channel $block
}
foreach flavour {R L SL} {
  dict for {name block} $modules {
    puts -nonewline $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $block]
  }
}
close $channel
puts "cell models: [dict size $modules] cells in 3 flavours, [dict size $primitives] primitives"
