Partitions through clock tree, routing and GDS
==============================================

Runs: ``make layout`` with the clock-tree, routing and finishing stages, on the
netlists of the scan change (gain 25,680 cells, lane 17,471), four threads.

The first clock-tree stage repaired hold with plain buffers and a 15 ps margin and
added 2,845 hold buffers in the lane and 2,157 in the gain. Most of them stood at
memory inputs, whose Liberty asks 50 ps of hold. The platform bars the HB delay
cells through its ``*xp*`` pattern. With HB1 to HB4 allowed and a 10 ps margin the
counts fell to 944 and 773 for the same slack.

Each memory's clock pin hangs on a BUFx16f beside the leaf buffer of the nearest
ungated flop, so memories and flops share the tree.

===================  =============  ======  =============  ===========  ===========
Stage (lane / gain)  Setup WNS      TNS     Hold WNS       Hold cells   Utilization
===================  =============  ======  =============  ===========  ===========
clock tree           +38.3 / +30.4  0       +10.0 / +10.0  944 / 773    57.0 / 56.4%
global route         +20.2 / +22.0  0       +10.1 / +10.5  +508 / +748  57.1 / 56.9%
routed, extracted    +27.1 / +35.8  0       +9.8 / +7.3                 57.1 / 56.9%
===================  =============  ======  =============  ===========  ===========

Global routing ended with no overflow and detailed routing with no violation at
either partition. Clock arrival at SS: lane flops 206 to 220 ps and memories 218
to 226 ps, gain flops 199 to 227 ps and memories 209 to 223 ps.

The first whole sign-off of the gain passed every physical check (DRC, LVS,
routing, placement, grid, IR drop 0.42%, setup +31.1 ps, hold +4.9 ps, clock
latency 189 ps, skew 11 ps) and failed two: electrical, where five ports
(``cfg_cov_init[12]``, ``[14]``, ``[16]``, ``clear``, ``iss_valid``) met logic with no
buffer, and record, which had no recorded figures yet. A buffer now stands at every
port of every level. The lane's first sign-off passed its physical checks too (IR
drop 0.60%, setup +35.7 ps, hold +9.4 ps), and failed the bench, which the register
port and reset fixes that followed mend, and structure, on the unread ``iss_phase``
input, which the lane no longer has.
