# placement
# timing-driven placement weights nets by slack but keeps none of its own
# buffers, which the tree stage's repair adds only where timing needs them
set timing_placement_options {-keep_resize_below_overflow 0}

# scan enable tree
# the floorplan check's largest fanout, on fewer and larger buffers than
# revision A's
set scan_enable_tree {BUFx8_ASAP7_75t_R 32}

# scan chains
# stitched again once the tree is built, so that a scan input is fed from
# a flop on its own leaf net or branch
set scan_order_after_tree 1
set scan_branch_stripe    30000

# memories
# each memory's clock buffer hangs one level above its flops' leaf buffers,
# so that its clock comes a buffer delay ahead of the flops that write it
# and their short paths clear its 50 ps hold
set memory_clock_levels 1

# hold
# repaired on extracted wires after routing only, with 4 ps in hand; the
# tree's and the global routes' estimates ask for more than the extracted
# wires do
set cts_hold_repair          0
set global_route_hold_repair 0
set routed_repair_margins    {5 4}
