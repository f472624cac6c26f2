set corners {slow fast}
source [file dirname [info script]]/../flow/libraries.tcl
source [file dirname [info script]]/edit.tcl
read_db $::env(BASE)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/../flow/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
if {[info exists routing_adjustments]} {
  foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
set base_cells [cell_snapshot]
global_route -start_incremental

# spares of the clusters that revision B left free, whose outputs are open
set nand_gates [spare_cells {^spare_[0-9]+_[0-9]+$} NAND2x1]
set nor_gates [spare_cells {^spare_[0-9]+_[0-9]+$} NOR2x1]
set inverters [spare_cells {^spare_[0-9]+_[0-9]+$} INVx1]
set aoi_gates [spare_cells {^spare_[0-9]+_[0-9]+$} AOI22x1]
foreach list {nand_gates nor_gates inverters aoi_gates} {
  set $list [lmap inst [set $list] {
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    set inst
  }]
}

# a net as its driver leaves it, ahead of the hold buffers on the way to a pin
proc unbuffered {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set out [driver $net]
    if {$out eq {} || ![regexp {^(HB[0-9]|BUFx)} [master_of $out]]} {
      return $net
    }
    set net [[[$out getInst] findITerm A] getNet]
  }
  error "more than eight buffers ahead of [net_name $net]"
}

# the one input of a gate that is not on a list of nets
proc other_input {inst known} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $known [$iterm getNet]] < 0} {
      lappend found [$iterm getNet]
    }
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "[plain [$inst getName]] has [llength [lsort -unique $found]] inputs besides the known ones"
  }
  return [lindex $found 0]
}

proc port_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found [list $net]
  foreach load [loads $net] {
    if {[regexp {^BUFx} [master_of $load]]} {
      lappend found [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $found
}

set reset [register {^u_reset\.top_reset}]
set reset_nets [lmap entry [register_nets $reset 0] {lindex $entry 0}]

# drain decision
# the clear pulse's flop takes a NOR2 of the reset and the inverted
# decision, which also steers the state; every load of that net moves to
# the decision that also waits for an llr taken and a launch
set pulse [register {^u_clear\.partition_clear}]
set pulse_gate [[driver [[$pulse findITerm D] getNet]] getInst]
if {![regexp {^NOR2x} [[$pulse_gate getMaster] getName]]} {
  error "the clear pulse's flop is fed by a [[$pulse_gate getMaster] getName]"
}
set decision_low [other_input $pulse_gate $reset_nets]
puts "eco: drain decision, inverted, on [net_name $decision_low] with [llength [loads $decision_low]] loads"
set decision_loads [loads $decision_low]
set home [center $pulse_gate]

# the llr taken, inverted: the NAND2 of llr_ready and llr_valid
set ready [register {^u_llr_input\.llr_ready}]
set ready_nets [lmap entry [register_nets $ready 0] {
  if {[lindex $entry 1] != 1} continue
  lindex $entry 0
}]
set valid_nets [port_nets llr_valid]
set taken_low {}
foreach net $ready_nets {
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[regexp {^NAND2x} [master_of $load]] && [lsearch -exact $valid_nets [other_input $inst [list $net]]] >= 0} {
      lappend taken_low [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $taken_low] != 1} {
  error "[llength $taken_low] NAND2 of llr_ready and llr_valid"
}
set taken_low [lindex $taken_low 0]
puts "eco: llr taken, inverted, on [net_name $taken_low]"

set launch [register {^u_issue\.launch_valid}]
set launch_low [signal_near [register_nets $launch 0] 0 $home inverters clear_launch_low]

set busy [new_net clear_busy]
use_gate [take_spare nand_gates $home] [list A $taken_low B $launch_low] $busy
set decision [new_net clear_decision]
use_gate [take_spare nor_gates $home] [list A $decision_low B $busy] $decision
set decision_new_low [new_net clear_decision_low]
use_gate [take_spare inverters $home] [list A $decision] $decision_new_low
foreach load $decision_loads {
  rewire [$load getInst] [[$load getMTerm] getName] $decision_new_low
}

# ready during the drain
# the ready flop's fan-in ANDs (not clearing or open after) with the room
# terms in one OA331, whose third input of the first group is the open-after
# term; an llr taken that is a first, or that comes at a block boundary of
# the aligned stream, joins it
set state_registers [find_insts {^u_clear\.state\[[0-9]+\]}]
set state_nets {}
foreach register $state_registers {
  foreach entry [register_nets $register 0] {
    lappend state_nets [lindex $entry 0]
  }
}
set open_after {}
foreach gate [cone_cells [[$ready findITerm D] getNet] 3] {
  if {![regexp {^OA331x} [[$gate getMaster] getName]]} {
    continue
  }
  set group [lmap pin {A1 A2 A3} {[$gate findITerm $pin] getNet}]
  set others [lmap net $group {
    if {[lsearch -exact $state_nets $net] >= 0} continue
    set net
  }]
  if {[llength $others] == 1} {
    lappend open_after [list $gate [lindex $others 0]]
  }
}
if {[llength $open_after] != 1} {
  error "[llength $open_after] OA331 in the ready's fan-in gate the clear state with one other net"
}
lassign [lindex $open_after 0] ready_gate open_after
set open_pin {}
foreach pin {A1 A2 A3} {
  if {[[$ready_gate findITerm $pin] getNet] eq $open_after} {
    set open_pin $pin
  }
}
puts "eco: open after, on [net_name $open_after] at [plain [$ready_gate getName]]/$open_pin"
set home [center $ready_gate]

# block boundary once the llr register is placed: the next alignment and a
# zero next position, each from the D side of its flops
set aligned [register {^u_llr_input\.aligned\$}]
set aligned_gate [[driver [unbuffered [[$aligned findITerm D] getNet]]] getInst]
if {![regexp {^AND2x} [[$aligned_gate getMaster] getName]]} {
  error "the alignment flop is fed by a [[$aligned_gate getMaster] getName]"
}
set aligned_next [other_input $aligned_gate $reset_nets]
set aligned_driver [driver $aligned_next]
if {$aligned_driver ne {} && [regexp {^INVx} [master_of $aligned_driver]]} {
  set aligned_low [[[$aligned_driver getInst] findITerm A] getNet]
} else {
  set aligned_low [new_net clear_aligned_low]
  use_gate [take_spare inverters $home] [list A $aligned_next] $aligned_low
}
set position {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend position [unbuffered [[[register "^u_llr_input\\.position_sub\\\[$bit\\\]"] findITerm D] getNet]]
}
puts "eco: next alignment inverted on [net_name $aligned_low], next position on [join [lmap net $position {net_name $net}] { }]"

set low_pair [new_net clear_position_low]
use_gate [take_spare nor_gates $home] [list A [lindex $position 0] B [lindex $position 1]] $low_pair
set high_pair [new_net clear_position_high]
use_gate [take_spare nor_gates $home] [list A [lindex $position 2] B [lindex $position 3]] $high_pair
set within [new_net clear_position_within]
use_gate [take_spare nand_gates $home] [list A $low_pair B $high_pair] $within
set boundary [new_net clear_boundary]
use_gate [take_spare nor_gates $home] [list A $within B $aligned_low] $boundary

set first [lindex [port_nets llr_first] end]
set taken [new_net clear_taken]
use_gate [take_spare inverters $home] [list A $taken_low] $taken
set kept_low [new_net clear_kept_low]
use_gate [take_spare aoi_gates $home] [list A1 $taken A2 $first B1 $taken B2 $boundary] $kept_low
set open_low [new_net clear_open_low]
use_gate [take_spare inverters $home] [list A $open_after] $open_low
set open_new [new_net clear_open_after]
use_gate [take_spare nand_gates $home] [list A $open_low B $kept_low] $open_new
rewire $ready_gate $open_pin $open_new

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

source [file dirname [info script]]/route.tcl

# the changed paths, in the functional mode
foreach net {clear_open_after clear_decision_low clear_busy clear_kept_low} {
  report_checks -path_delay max -through [get_nets $net] -digits 1 -format end
  report_checks -path_delay min -through [get_nets $net] -digits 1 -format end
}
