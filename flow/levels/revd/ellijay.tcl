# placement
# timing-driven placement weights nets by slack but keeps none of its own
# buffers, which the tree stage's repair adds only where timing needs them
set timing_placement_options {-keep_resize_below_overflow 0}

# scan enable tree
# the floorplan check's largest fanout, on fewer and larger buffers than
# revision A's
set scan_enable_tree {BUFx8_ASAP7_75t_R 32}

# flops
# repair keeps the flops at the size that synthesis gave them, as at the gain
set repair_dont_use {SDFHx2_* SDFHx3_* SDFHx4_*}

# scan chains
# stitched again once the tree is built, so that a scan input is fed from
# a flop on its own leaf net or branch
set scan_order_after_tree 1
set scan_branch_stripe    30000

# clock tree
# leaves of at most 28 sinks, as at the gain; a skew bound of 30 ps, where
# revision A's 60 ps let the tree lead lane 0's clock pin by 39 ps on lane 2's
# and the flat skew over every flop and memory reached 100.7 ps
set cts_options {-sink_clustering_size 28}
set clock_max_skew 30

# memories
set memory_clock_levels 1

# hold
# repaired on extracted wires after routing only; the global routes'
# estimates put the tree's capture clocks 50 to 60 ps later than the
# routed tree has them; 9 ps are kept in hand at the top, where flat
# timing read the sample and LLR inputs 5.6 ps worse than the top's own
# run over the partitions' views
set global_route_hold_repair 0
set routed_repair_margins    {10 9}

# pins
# every signal pin takes the layer, shape and place of revision A's routed
# top, so that revision D drops into the SoC in place of revisions A to C;
# placed anew, 382 of the 705 had moved or changed layer
set pin_reference 1
