source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl
read_db $results/2_pdn.odb
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4* DFFLQx4*}

# density
# the placer aims a tenth above the share of the rows that the cells fill,
# so logic keeps together without crowding the rows
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [format %.2f [expr {min(0.9, $cell_area / $row_area + 0.1)}]]
puts "placement density $density"

# first spread
global_placement -skip_io -density $density

# pins against the placed cells
source [file dirname [info script]]/pins.tcl

# scan chains by location
# the stripes run across the edge that holds the scan ports, 10 um wide
set through {}
if {[info exists scan_through]} {
  set through $scan_through
}
stitch_scan_chains $scan_chains $through $scan_exclude 10000
if {![info exists scan_enable_tree]} {
  set scan_enable_tree {BUFx4f_ASAP7_75t_R 24}
}
set_dont_touch [lmap buffer [buffer_tree [port_net scan_en] {*}$scan_enable_tree] {$buffer getName}]
global_connect

# timing-driven placement
if {![info exists timing_placement_options]} {
  set timing_placement_options {}
}
global_placement -timing_driven -incremental -density $density {*}$timing_placement_options

# the hold bands have kept the placer sparse in front of the memory pins;
# they go now, since legalization does not need them and spares may stand
# there
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# spares
set spare_area [place_spare_clusters 25.0 [port_net clk]]
if {$spare_register ne {}} {
  set spare_area [expr {$spare_area + [place_spare_group $spare_register $spare_group [port_net clk]]}]
}
set share [expr {$spare_area / ($cell_area / 1e6)}]
puts [format "spares: %.1f um2, %.2f %% of the cell area" $spare_area [expr {100 * $share}]]
if {$share > 0.03} {
  error "spares take over 3 % of the cell area"
}
global_connect

write_db $results/3_place_global.odb
write_def $results/3_place_global.def
write_verilog $results/3_place_global.v
