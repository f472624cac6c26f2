set corners {slow fast}
source [file dirname [info script]]/../flow/libraries.tcl
source [file dirname [info script]]/edit.tcl
read_db $::env(BASE)/5_route.odb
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

# registers are stored as the RTL names them, which synthesis keeps
set stored_inverted 0

# spares of the clusters
set nor_gates [spare_cells {^spare_[0-9]+_[0-9]+$} NOR2x1]
set aoi_gates [spare_cells {^spare_[0-9]+_[0-9]+$} AOI22x1]
set inverters [spare_cells {^spare_[0-9]+_[0-9]+$} INVx1]
set repeaters [spare_cells {^spare_[0-9]+_[0-9]+$} BUFx2]

# status flop
# the spare flop on an ungated clk leaf nearest to the EVENTS register; it
# stores the FLOOR bit inverted, so that its output is the bit
set events [find_insts {^u_registers\.events\[[0-9]+\]}]
set events_one [register {^u_registers\.events\[1\]}]
set xs [lmap inst $events {lindex [center $inst] 0}]
set ys [lmap inst $events {lindex [center $inst] 1}]
set home [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set flops {}
foreach inst [spare_cells {^spare_[0-9]+_[0-9]+$} SDFHx1] {
  if {[ungated_root [$inst findITerm CLK]] eq "clk"} {
    lappend flops $inst
  }
}
set flop [take_spare flops $home]
set home [center $flop]
set floor_bit [new_net floor_bit]
rewire $flop QN $floor_bit
puts "eco: [plain [$flop getName]] holds FLOOR"

# events write decode
# the clear of EVENTS[1] is a gate that takes the inverted data bit 1 beside
# the inverted write decode, an OR or NAND whose fan-in holds the address
# register; synthesis may merge that OR into a larger gate of the bit's next
# state, so any gate with both inputs serves
set data_one [register {^u_register_port\.captured_data\[1\]}]
set write_decode {}
foreach gate [cone_cells [[$events_one findITerm D] getNet] 3] {
  set inputs [lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  set data_net {}
  foreach net $inputs {
    if {[catch {source_register $net} traced]} {
      continue
    }
    lassign $traced source inversions
    if {$source eq $data_one && ($inversions + $stored_inverted) % 2 == 1} {
      set data_net $net
    }
  }
  if {$data_net eq {}} {
    continue
  }
  foreach net [lsearch -all -inline -not -exact $inputs $data_net] {
    set out [driver $net]
    if {$out eq {} || ![regexp {^(OR|NAND)[0-9]x} [[[$out getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [[$out getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [lsearch -regexp [cone_registers [$iterm getNet] 5] {^u_register_port\.captured_address}] >= 0} {
        lappend write_decode $net
        break
      }
    }
  }
}
set write_decode [lsort -unique $write_decode]
if {[llength $write_decode] != 1} {
  error "[llength $write_decode] gates in the fan-in of EVENTS\[1\] take its inverted data bit and an inverted write decode"
}
set write_decode [lindex $write_decode 0]
puts "eco: EVENTS write decode, inverted, on [net_name $write_decode]"

# events read decode
# the write decode is a gate of the access, the write flag and the address
# decode; the input whose fan-in holds the address register is the latter
set decoder [[driver $write_decode] getInst]
if {![regexp {^(OR|NAND)[0-9]x} [[$decoder getMaster] getName]]} {
  error "the inverted EVENTS write decode comes from a [[$decoder getMaster] getName], not an OR or NAND"
}
set read_decode {}
foreach iterm [$decoder getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
      && [lsearch -regexp [cone_registers [$iterm getNet] 5] {^u_register_port\.captured_address}] >= 0} {
    lappend read_decode [$iterm getNet]
  }
}
if {[llength $read_decode] != 1} {
  error "[llength $read_decode] inputs of [plain [$decoder getName]] decode the address"
}
set read_decode [lindex $read_decode 0]
set read_polarity [expr {[inverting [[$decoder getMaster] getName]] ? 1 : 0}]
puts "eco: EVENTS address decode, [expr {$read_polarity ? {plain} : {inverted}}], on [net_name $read_decode]"

# engage
# the pulse crosses the strip from the gain's pin, repeated by spare buffers
# from the pin on, since the gain's own buffer cannot drive the wire
set gain [instances_of gain]
if {[llength $gain] != 1} {
  error "[llength $gain] instances of the gain"
}
set engage_pin [[lindex $gain 0] findITerm spare_out\[0\]]
if {[$engage_pin getNet] eq "NULL"} {
  $engage_pin connect [new_net floor_engage]
}
set engage [repeat [$engage_pin getNet] [center $engage_pin] $home 100 repeaters floor_engage]

# set, clear and reset
# FLOOR' = !reset & (FLOOR & !(write & data[2]) | engage), and the flop takes
# its inverse from one AOI22
set reset [register {^u_reset\.top_reset}]
set reset_nets [register_nets $reset $stored_inverted]
set data_two [register {^u_register_port\.captured_data\[2\]}]
set data_two_low [signal_near [register_nets $data_two $stored_inverted] 0 $home inverters floor_data_low]
set clear [new_net floor_clear]
use_gate [take_spare nor_gates $home] [list A $write_decode B $data_two_low] $clear
set keep [new_net floor_keep]
use_gate [take_spare nor_gates $home] \
  [list A [signal_near $reset_nets 1 $home inverters floor_reset] B $clear] $keep
set next_low [new_net floor_next_low]
use_gate [take_spare aoi_gates $home] [list A1 $floor_bit A2 $keep \
  B1 [signal_near $reset_nets 0 $home inverters floor_reset_low] B2 $engage] $next_low
rewire $flop D $next_low

# read
# the bit joins the read data of bit 2 ahead of the multiplexer that loads
# the held read data, where EVENTS reads 0 in revision A
set held [register {^u_register_port\.held_data\[2\]}]
set loader [[driver [[$held findITerm D] getNet]] getInst]
if {![regexp {^(AO|OA|AND|OR)[0-9]} [[$loader getMaster] getName]]} {
  error "the held read data bit 2 is loaded by a [[$loader getMaster] getName]"
}
set read_pins {}
foreach iterm [$loader getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
      && [lsearch -regexp [cone_registers [$iterm getNet] 6] {^u_registers\..*\[2\]}] >= 0} {
    lappend read_pins $iterm
  }
}
if {[llength $read_pins] != 1} {
  error "[llength $read_pins] inputs of [plain [$loader getName]] carry the read data"
}
set read_pin [lindex $read_pins 0]
set read_data [$read_pin getNet]
set point [center $loader]
set decode [signal_near [list [list $read_decode $read_polarity]] 1 $point inverters floor_read_decode]
set read_low [new_net floor_read_low]
use_gate [take_spare aoi_gates $point] [list A1 $decode A2 $floor_bit B1 $read_data B2 $read_data] $read_low
set read_high [new_net floor_read]
use_gate [take_spare inverters $point] [list A $read_low] $read_high
rewire $loader [[$read_pin getMTerm] getName] $read_high

# scan
# the flop goes into the chain ahead of the nearest clk scan flop
set next {}
foreach inst [scan_flops] {
  set input [$inst findITerm SI]
  if {[$input getNet] eq "NULL" || [clock_root [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  set gap [distance [center $inst] $home]
  if {$next eq {} || $gap < $next_gap} {
    set next $inst
    set next_gap $gap
  }
}
set chain [[$next findITerm SI] getNet]
rewire $flop SI $chain
rewire $flop SE [[$next findITerm SE] getNet]
rewire $next SI $floor_bit
puts "eco: [plain [$flop getName]] joins the scan chain ahead of [plain [$next getName]]"

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

source [file dirname [info script]]/route.tcl
