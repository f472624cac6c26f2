set corners {slow fast}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4* DFFLQx4*}
# cells that a level keeps out of its repairs
if {[info exists repair_dont_use]} {
  set_dont_use $repair_dont_use
}
set block [ord::get_db_block]

# clock wires
# the tree is estimated on the upper layers that its routes take, whose
# resistance is a quarter to a third of the platform's default for clocks
set_wire_rc -clock -layers $clock_wire_layers

# memories off the tree
# the tree builder gives macros a tree of their own that arrives well before
# the flops, so their clock pins leave the net now and join the register tree
# after it is built
set clock_net [port_net clk]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock] && [lsearch $partitions [[$inst getMaster] getName]] < 0} {
    lappend memory_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $memory_pins] memory clock pins taken off clk"

# tree
# LVT buffers, whose slow-corner delay keeps a partition's insertion within
# its 330 ps share; the skew bound keeps the builder from spending skew on
# timing
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $clock_max_skew {*}$cts_options

# memories onto the register tree
# each memory gets a buffer beside the leaf buffer of its nearest ungated
# flop, driven from the same net, so that it sees the flops' edge; the
# buffer is a large one, since a memory's clock pin loads it like 40 flops
set memory_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
proc ungated_leaf {iterm} {
  set net [$iterm getNet]
  set leaf {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $leaf
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return {}
    }
    if {$leaf eq {}} {
      set leaf $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops [list [center $inst] $inst]
  }
}
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory pins} $memories {
  set spot [center [lindex $pins 0]]
  set ranked [lsort -integer -index 0 [lmap flop $flops {
    list [distance $spot [lindex $flop 0]] [lindex $flop 1]
  }]]
  set leaf {}
  foreach entry $ranked {
    set leaf [ungated_leaf [[lindex $entry 1] findITerm CLK]]
    if {$leaf ne {}} {
      break
    }
  }
  if {$leaf eq {}} {
    error "no ungated leaf of the tree for [$memory getName]"
  }
  set name [$memory getName]
  set buffer [odb::dbInst_create $block $memory_buffer clock_memory_[regsub -all {[^A-Za-z0-9_]} $name _]]
  set net [odb::dbNet_create $block [$buffer getName]_clk]
  $net setSigType CLOCK
  set tap [[$leaf findITerm A] getNet]
  if {[info exists memory_clock_levels]} {
    for {set level 0} {$level < $memory_clock_levels} {incr level} {
      set driver {}
      foreach term [$tap getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq {} || ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      set tap [[$driver findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus PLACED
  puts "clock: [$memory getName] beside [$leaf getName]"
}
global_connect
detailed_placement

# scan chains along the tree
if {[info exists scan_order_after_tree] && $scan_order_after_tree} {
  source [file dirname [info script]]/scan_tree.tcl
  report_scan_hops
  restitch_scan_chains $scan_chains $scan_exclude $scan_branch_stripe
  report_scan_hops
  global_connect
}

# constraints with the tree
# port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

puts "tree before repair"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# repair
# setup at the slow corner and hold at the fast one, with 10 ps of margin
# for the flat timing across levels, which reads hold a few ps worse; the
# delay cells, which the bar on fractional drive strengths also takes, pad
# hold with fewer cells than buffers
repair_design
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup -setup_margin 0 {*}$setup_repair_options
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
if {![info exists cts_hold_margin]} {
  set cts_hold_margin 10
}
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
source [file dirname [info script]]/reports.tcl

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
