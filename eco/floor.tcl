set corners {slow fast}
source [file dirname [info script]]/../flow/libraries.tcl
source [file dirname [info script]]/edit.tcl
read_db $::env(BASE)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/../flow/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set base_cells [cell_snapshot]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
global_route -start_incremental

# kept inverters and the S register
# each low bit of S reaches the reciprocal through its own inverter; the
# register may store a bit inverted, which the path from its output to the
# inverter tells
set inverters {}
set polarity {}
foreach inst [find_insts {^gen_s_inverter\[([0-9]+)\]\.u_inverter\.u_inv$}] {
  regexp {\[([0-9]+)\]} [plain [$inst getName]] - bit
  dict set inverters $bit $inst
  lassign [source_register [[$inst findITerm A] getNet]] flop inversions
  if {![regexp "^s_value\\\[$bit\\\]" [plain [$flop getName]]]} {
    error "the kept inverter of S\[$bit\] is fed by [plain [$flop getName]]"
  }
  lappend polarity [expr {$inversions % 2}]
}
if {[dict size $inverters] != 18} {
  error "[dict size $inverters] of the 18 kept inverters on S\[17:0\] are in the layout"
}
set polarity [lsort -unique $polarity]
if {[llength $polarity] != 1} {
  error "the S register stores some low bits inverted and others not"
}
set stored_inverted [lindex $polarity 0]
puts "eco: S register stored [expr {$stored_inverted ? {inverted} : {as is}}]"

# zero test of S[27:18]
# it ends in the kept NAND2, whose output is one while any of those bits is
# one; its fan-in must hold exactly those ten registers
set high_test [find_one {^u_high_test\.u_nand$}]
set nonzero [[$high_test findITerm Y] getNet]
if {$nonzero eq "NULL"} {
  error "the kept zero test of S\[27:18\] drives no net"
}
set tested [lmap name [cone_registers $nonzero 6] {
  if {![regexp {^s_value\[([0-9]+)\]} $name - bit]} {
    error "the kept zero test reads $name"
  }
  set bit
}]
if {[lsort -integer -unique $tested] ne {18 19 20 21 22 23 24 25 26 27}} {
  error "the kept zero test reads S\[[join [lsort -integer -unique $tested] ,]\]"
}
puts "eco: zero test of S\[27:18\] on [net_name $nonzero]"

# floor group
set nor_gates [spare_cells {^spare_floor_[0-9]+_[0-9]+$} NOR2x1]
set buffers   [spare_cells {^spare_floor_[0-9]+_[0-9]+$} BUFx2]
if {[llength $nor_gates] < 20 || [llength $buffers] < 1} {
  error "the floor group holds [llength $nor_gates] NOR2 and [llength $buffers] BUF, 20 and 1 needed"
}

# engage
# a NOR2 of the zero test and the inverted valid flag, which is taken to be
# stored as S is; where no net holds the inverted flag, a NOR2 with both
# inputs on the flag gives it
set valid [register {^s_valid(\$|$)}]
set valid_inverted [value_net $valid 0 $stored_inverted]
if {$valid_inverted eq {}} {
  set valid_plain [value_net $valid 1 $stored_inverted]
  if {$valid_plain eq {}} {
    error "the netlist holds s_valid in neither polarity"
  }
  set inverter [take_spare nor_gates [center $valid]]
  set valid_inverted [new_net floor_valid_inverted]
  use_gate $inverter [list A $valid_plain B $valid_plain] $valid_inverted
}
set buffer [take_spare buffers [center $high_test]]
set engage_buffered [new_net floor_engage_buffered]
set engage [new_net floor_engage]
use_gate $buffer [list A $engage] $engage_buffered
set engage_gate [take_spare nor_gates [center $buffer]]
use_gate $engage_gate [list A $nonzero B $valid_inverted] $engage

# floor
# each kept inverter gives its output to a NOR2 with the engage signal, which
# forces the inverted bit to 0 while the floor is engaged; the inverter stays
# on its input
dict for {bit inverter} $inverters {
  set output [[$inverter findITerm Y] getNet]
  set input [[$inverter findITerm A] getNet]
  set gate [take_spare nor_gates [center $inverter]]
  rewire $inverter Y {}
  use_gate $gate [list A $input B $engage_buffered] $output
}

# engage port
# spare_out[0] is driven from a tie by a buffer in revision A; the spare
# buffer of the cluster nearest the engage gate drives the port itself, so
# that the buffer and not the NOR2 drives the wire; through the floor's buffer
# and the port's own one the path missed the port budget at SS by 62 ps, and
# with the buffer halfway by 10 ps on the 28-bit S
set port [[ord::get_db_block] findBTerm spare_out\[0\]]
set port_net [$port getNet]
set port_driver [driver $port_net]
if {$port_driver eq {} || ![regexp {^BUFx} [master_of $port_driver]]} {
  error "spare_out\[0\] is not driven by a buffer"
}
set port_buffer [$port_driver getInst]
set tie [driver [[$port_buffer findITerm A] getNet]]
if {$tie eq {} || ![string match TIELO* [master_of $tie]]} {
  error "the buffer of spare_out\[0\] is not tied low"
}
set repeaters [spare_cells {^spare_[0-9]+_[0-9]+$} BUFx2]
set repeater [take_spare repeaters [center $engage_gate]]
rewire $port_buffer Y {}
use_gate $repeater [list A $engage] $port_net

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

source [file dirname [info script]]/route.tcl
