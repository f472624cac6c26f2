source [file dirname [info script]]/outline.tcl

# floorplan
set die_width  $gain_width
set die_height $gain_height
set partitions {}
set partition_slots {}
set routing_layers {M2 M6}

# the outer rows stop one row short of the north and south edges; rails on
# the edge would take strap vias that stand 23 nm past the outline, where
# the top's wires reach the pins
set row_inset 0.27

# covariance memories
# three on the west edge facing east and two on the east edge facing west,
# stacked from the south so that the north edge stays clear for the pins
set macro_halo 2.16
set hold_band  4.32
set macro_slots {
  {fakeram7_128x64 west  0.0}
  {fakeram7_128x64 west 23.76}
  {fakeram7_128x64 west 47.52}
  {fakeram7_128x64 east  0.0}
  {fakeram7_128x64 east 23.76}
}

# pins
# the north edge but for the stretches under the top's regfiles, whose
# halos and 0.5 um more the pins keep clear of
set pin_fields [list [list * north 1.0 [expr {$die_width - 1.0}]]]
set pin_keepouts [lmap offset $regfile_offsets {
  list north [expr {$offset - $regfile_halo - 0.5}] [expr {$offset + $regfile_width + $regfile_halo + 0.5}]
}]
set pin_layers {M5}

# the clock tree is rooted at one pin in the middle of the north edge
set pin_spots {{clk north 0.5}}

# scan
set scan_chains {clk {0 1 2 3 4}}
set scan_exclude {}

# spares
# the floor of revision B replaces the kept inverters behind the S register
set spare_register    *s_value*
set spare_group       {NOR2x1 22 NAND2x1 2 BUFx2 1}
set spare_group_reach 10.0

# clock tree
# estimated on the lowest-resistance layers that clocks route on
set clock_wire_layers {M6 M5}
set clock_max_skew    40
