source [file dirname [info script]]/outline.tcl

# floorplan
set die_width  $lane_width
set die_height $lane_height
set partitions {}
set partition_slots {}
set routing_layers {M2 M6}

# the outer rows stop one row short of the north and south edges; rails on
# the edge would take strap vias that stand 23 nm past the outline, where
# the top's wires reach the pins
set row_inset 0.27

# sample delay and mean memories
# one column on the west edge facing east; the top mirrors lane2 and lane3, so
# every column stands on the lane's outer side; the sample delay takes the
# south end, next to the sample pins
set macro_halo 2.16
set hold_band  4.32
set macro_slots {
  {fakeregfile_128x64 west   0.0}
  {fakeram7_128x64    west  35.76}
  {fakeram7_128x64    west  59.52}
  {fakeram7_128x64    west  83.28}
  {fakeram7_128x64    west 107.04}
}

# pins
# both fields stop short of the column; the south one only of the regfile,
# since the memories above it stand over 35 um from that edge
set pin_fields [list \
  [list smp_* south 11.02 [expr {$die_width - 0.5}]] \
  [list *     north 19.38 [expr {$die_width - 0.5}]]]
set pin_layers {M5}

# the clock tree is rooted at one pin in the middle of the north edge
set pin_spots {{clk north 0.5}}

# scan
set scan_chains {clk {0 1 2 3 4}}
set scan_exclude {}

# spares
set spare_register    {}

# clock tree
# estimated on the lowest-resistance layers that clocks route on
set clock_wire_layers {M6 M5}
set clock_max_skew    40
