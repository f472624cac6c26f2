Revision D recovery
===================

Revision D is a full-mask stepping with revision C's function: revision B's gain,
revision A's lane and revision C's top as RTL, synthesized and laid out anew with
``make revd-layout`` in ``build/revd``. Its settings are ``flow/levels/revd``, read
over each level's own. Revisions A, B and C build as before. Their routed DEF and
netlist from the scripts of commit b620627 were the same byte for byte as release
1.1's (``make layout BUILD=build/tryA``, compared with that build).

The goal is the layout's own cells, placed minus synthesized, at most half of
revision A's. The causes in revision A are those of Layout overhead of revision A by
cause (in runs): hold cells for chains that hop between gated branches and for the
flow's 10 ps margin on estimated wires, buffers that timing-driven placement keeps,
hold on the memories' 50 ps requirement and on the input ports, and the broadcast
buses at the top.

Figures in this record are from the routed databases of ``build/revd`` as the flow
wrote them, ``placed`` counting every cell but taps, fillers, memories and
partitions, as the sign-off's ``placed_cells`` does. Trials ran with a settings file
given through ``LAYOUT_TRIAL`` in scratch build folders, from the committed flow of
their time.

Fixes
-----

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by placement before the tree is built, as in revision A, so
that placement sees their nets. Once the tree is built, ``flow/scan_tree.tcl`` cuts
every chain of the level's own domains loose and stitches it again. Branches (the
leaf nets under one buffer) are taken in stripes away from the scan ports' edge, the
leaves of a branch and the flops of a leaf by nearest neighbour, and the order is cut
into chains of equal length as before. The chains through the partitions at the top
are not touched. The tree stage's log of the final gain::

    scan: 4303 flop to flop hops, 3305 change leaf net, 3004 change branch
    scan: clk chains after the tree (bit length) 0 867 1 867 2 867 3 867 4 867
    scan: 4330 flop to flop hops, 198 change leaf net, 41 change branch

Scan shift through every chain passes on revision D, and the floorplan and scan
check finds every flop on a chain, the chains balanced, at every level. No lockup
latch was needed: a hop between two leaves of one branch has under 1 ps of derate
below the common point, and the 41 to 105 hops a level that change branch (the lane's 105, the top's 43) were
left to hold repair.

Timing-driven placement without its own buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision A every rebuffer cell comes from the timing-driven pass of global
placement, which keeps its repair (1,764 at the gain, 1,134 in the lane and 2,690 at
the top before legalization). With ``-keep_resize_below_overflow 0`` the pass weights
nets only, the placement repair buffers what breaks a slew or load limit, and the
tree stage's repair buffers and sizes what misses timing.

Memory clocks
~~~~~~~~~~~~~

Each memory's clock buffer hangs one level above the leaf buffer of its nearest
ungated flop (``memory_clock_levels``), so that the memory's clock comes about one
buffer delay before its writing flops'. At the gain, with the other fixes, memory
hold cells fell from 504 to 158.

Hold on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired only after routing, on extracted wires, with 4 ps in hand at the
partitions and 9 ps at the top. The tree stage's and the global routes' estimates
had asked for most of revision A's hold cells. With 5 ps in hand at the top, flat
timing read the top's sample inputs into ``u_lane0`` and its LLR inputs 5.6 ps worse
than the top's own run over the partitions' views (-0.6 ps). At 9 ps flat hold is
+7.8 ps.

Scan enable tree
~~~~~~~~~~~~~~~~

BUFx8 at fanout 32, the floorplan check's limit, in place of BUFx4f at 24: 142,
140 and 164 buffers against 190, 188 and 221. A first tree of fanout 96 failed that
check and was taken back.

Results
-------

Runs: ``make revd-layout THREADS=8`` at commit fd09f20, and each level's sign-off
with ``--record`` (``signoff run signoff/gain_revd.toml``, ``lane_revd`` and
``ellijay_revd``). Placed and synthesized cells are the sign-off's figures.

===================  ============  ============  ============
                     gain          lane          top
===================  ============  ============  ============
Placed, revision A   29,245        21,227        25,288
Placed, revision D   27,291        19,581        22,288
Synthesized, D       25,114        17,445        16,471
Overhead, A          4,140         3,782         8,781
Overhead, D          2,177         2,136         5,817
Goal                 2,070         1,890         4,390
===================  ============  ============  ============

By class (``make revd-goals GOALS=cells``), against revision A in Cell count by class.
The gain's and the top's columns are those of their first builds of this record,
before the flops were kept at their size and the tree's leaves bounded; the placed
totals above are the final ones.

===================  ==============  ==============  ==============
Class                gain A / D      lane A / D      top A / D
===================  ==============  ==============  ==============
Hold cells           1,462 / 438     1,571 / 475     3,509 / 435
Repair buffers       1,697 / 827     1,091 / 511     3,511 / 2,602
Remapped logic       0 / 0           335 / 228       57 / 115
Port buffers         462 / 462       540 / 542       692 / 694
Clock tree           198 / 260       158 / 144       254 / 375
Scan enable tree     190 / 142       188 / 140       221 / 164
Spares               272 / 243       234 / 234       549 / 549
===================  ==============  ==============  ==============

The hold cells of the final partitions by the path they fix (``make revd-overhead``
on the sign-off's extraction at FF), against revision A's in Layout overhead of
revision A by cause:

=====================  ==============  ==============
Class                  gain A / D      lane A / D
=====================  ==============  ==============
Scan shift             997 / 13        768 / 15
Register to register   0 / 1           2 / 1
Memory inputs          404 / 97        397 / 75
Ports                  61 / 327        404 / 384
=====================  ==============  ==============

Power at the workload, from the sign-off (mW):

=====================  ===============  ===============  ================
Power                  gain A / D       lane A / D       top A / D
=====================  ===============  ===============  ================
Total                  29.08 / 28.96    27.23 / 27.19    161.58 / 161.45
Clock                  1.07 / 1.03      1.14 / 1.07      1.70 / 1.91
Sequential             2.61 / 2.81      1.98 / 2.05      2.89 / 2.88
Combinational          6.50 / 6.21      3.05 / 3.00      1.19 / 1.14
Memories, partitions   18.91 / 18.91    21.06 / 21.06    155.80 / 155.52
Leakage                0.69 / 0.70      0.67 / 0.67      0.41 / 0.42
=====================  ===============  ===============  ================

At the gain the first layout of revision D drew 29.22 mW: its tree stage's setup
repair had sized up about 420 flops to x2 to x4 (sequential power 3.04 mW), and the
tree builder had made 212 leaves against revision A's 169 in the rows that the
placement without its own buffers leaves free (clock power 1.17 mW). With the flops
kept at their size (29.16 mW) and leaves of at most 28 sinks it draws 28.96 mW.

The goal is missed at every level. What remains at the partitions is one buffer at
each port (the sign-off's electrical check asks for a buffer at every port that
switches), the input ports' hold cells, the spares, the tree stage's repair and the
buffers of the high-fanout enables. The input ports have no minimum delay at the
mean clock arrival and, since an input delay has no clock path, no common path to
credit, so their registers need about 19 ps more in the lane whatever the tree
does. At the top the broadcast buses to the four lanes still take most of the
repair buffers. The figures also move by some hundreds of cells with small changes
of the inputs (the top's placed cells were 21,515 and 22,288 on two gain layouts
with the same settings of its own), so a trial is judged on one layout against one.

Sign-off
--------

Each level was signed off once on the layouts above with ``--record`` (commit
fd09f20 with the pending rows of that time), which wrote its figures to
runs/signoff.csv, so the record check was not judged::

    SIGNOFF OPEN gain_revd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lane_revd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ellijay_revd (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The open goal at every level is ``physical_overhead_cells``. The top's levels check
follows the partitions' OPEN runs, and its mutants are revision C's five survivors
on the same RTL (25 of 30). Setup is +43.6, +59.7 and +37.3 ps at SS, hold +9.9, +7.9
and +5.4 ps at FF, and static drop 0.42%, 0.64% and 1.43%, at the gain, the lane and
the top. DRC and LVS are clean at every level.

The own checks (``make own-checks-revd``) pass on this build but the clock tree
check::

    PASS flat timing: func mode, setup WNS 17.3 ps TNS 0.0 ps at SS, hold WNS 9.2 ps TNS 0.0 ps at FF
    FAIL clock tree: insertion 453.2 ps (limit 595), skew 108.9 ps (limit 100) over 26365 flop and 35 memory clock pins, nominal SS
    PASS scan shift: 32 chains of 68 to 867 flops, 64 bits each out after exactly the chain's length

The earliest clock pins are lane 3's memories (344.3 ps) and the latest the top's
flops (453.2 ps). The first layout of revision D, with the same memory taps, had
97.2 ps; the top's final tree settings moved its flops later (review rows 22 and 23).

Attempts that were taken back
-----------------------------

Each was judged on the same level and stage as the settings it was compared with.

=============================================  =====  ============  ======  ======
Trial                                          Level  Stage         Before  After
=============================================  =====  ============  ======  ======
Input port registers on a clock buffer one     lane   routed        19,645  20,013
level above their leaf
HB3 delay cells as the input buffers           gain   routed        27,234  28,266
Slack given back for area (spend_slack)        gain   routed        27,243  28,046
Slack given back for area (spend_slack)        lane   routed        19,645  19,668
Buses into the lanes on M4 to M7, and slack    top    global route  21,436  21,467
given back for area
No logic rebuilt by setup repair               top    global route  21,436  21,488
Signal estimates on M4 and M5, buses on M4     top    global route  21,436  20,855
to M7
The same, with hold margin 9 ps                top    routed        21,417  21,790
Timing-driven placement keeping its pass at    gain   routed        27,702  27,849
overflow 0.18
Power recovery after global routing            gain   routed        27,451  27,504
Flops kept at size, leaves of 28 sinks         lane   routed        19,581  19,655
=============================================  =====  ============  ======  ======

Port registers clocked a level early cleared their own hold but moved the misses to
the registers after them (752 hold cells against 521). Delay cells as input buffers
were sized up again by the tree stage's repair where they drove many loads, and the
hold cells came back behind them. The buses on upper layers and the lower signal
estimate took 581 buffers off at global route, but the routed repair, on extracted
wires, put 588 back. Power recovery resized six cells. At the gain, setup repair
without rebuilding logic was kept: it gave 27,451 placed cells against 27,702 with
the rest of the settings unchanged, where the repair had rewritten 1,119 cells of
the multipliers. The lane keeps its flops' repair and its tree as they were.

The top's pins and clock skew, after release 1.2
------------------------------------------------

Release 1.2 (commit 5f18333) built revision D with the top's signal pins placed
anew. Compared with revision A's routed top by ``checks/pins_match.py``, 382 of its
705 signal pins stood elsewhere or on another layer (review row 26)::

    pin clk at (42 163692) on M4 against (34 162384) on M6
    FAIL pins of ellijay_revd: 382 of 705 signal pins differ from the reference

The top of revision D now takes every signal pin's layer, shape, place and status
from revision A's routed top (``flow/pin_reference.tcl``, ``pin_reference`` in
``flow/levels/revd/ellijay.tcl``); the partitions are unchanged. The clock skew,
108.9 ps at the release, was worked on at the same time. Each trial below is a
whole layout of the top in a scratch build over partitions the same byte for byte as
the release's, judged by the own clock tree and flat timing checks on extracted
wires.

=============================================  ==========  =========  ==========  ==========
Top trial                                      Skew        Insertion  Flat setup  Flat hold
=============================================  ==========  =========  ==========  ==========
Release 1.2, pins placed anew                  108.9 ps    453.2 ps   +17.3 ps    +9.2 ps
Lane pins padded into line (one buffer at      101.8 ps    486.7 ps   -           -
lane 3), pins placed anew
Each partition pin padded to within 13 ps of   68.3 ps     455.0 ps   +12.7 ps    +2.3 ps
the block's latest clock pin (6 buffers),
pins placed anew
The same, with revision A's pins               106.5 ps    473.1 ps   -20.5 ps    -1.7 ps
Revision A's pins, no padding (kept)           90.9 ps     440.3 ps   +33.5 ps    +9.1 ps
=============================================  ==========  =========  ==========  ==========

The pads were buffers of 27 ps in front of a partition's clock pin, placed at the
tree stage from its estimated arrivals, a copy's latest internal pin being its pin's
arrival plus the view's largest clock tree path. They were taken back. With one pad
at lane 3 the routed trunk came out slower (``clknet_1_0_0_clk`` 12.9 fF before,
18.3 fF after; ``clknet_2_0_0_clk`` 22.4 and 29.8 fF), so every arrival moved 20 to
33 ps later and the top's flops more than the partitions'. With six pads the skew
held, but the routed hold repair kept only its first round (+2.3 ps against the 9 ps
in hand). With revision A's pins the same rule missed both timing and skew: the
routed tree put the partitions' pins up to 25 ps later than the tree stage's
estimate (lane 2's 270.6 ps became 295.1 ps) and the top's flops 30 ps earlier, so
the pads went to the wrong copies. A first layout with revision A's pins set as
placed rather than fixed left 31 router violations at the sample pins on the south
edge (10 shorts on M5), where revision A's pins are fixed; the pins now keep their
status too.

The layout kept, with revision A's pins and no pads, was built again in the release's
build folder from commit 94dfb88, over the release's partitions: the partitions'
layouts and every layout of revisions A to C were marked up to date (``make -t``),
since the change reaches only the top of revision D, whose routed DEF came out the
same byte for byte as the trial's. Its own checks (``make own-checks-revd``, with
``check-pins-revd``) all pass::

    PASS flat timing: func mode, setup WNS 33.5 ps TNS 0.0 ps at SS, hold WNS 9.1 ps TNS 0.0 ps at FF
    PASS clock tree: insertion 440.3 ps (limit 595), skew 90.9 ps (limit 100) over 26365 flop and 35 memory clock pins, nominal SS
    PASS SLVT share: SLVT 10.8% of 127371 cells over all levels (limit 35%)
    PASS scan shift: 32 chains of 68 to 867 flops, 64 bits each out after exactly the chain's length
    PASS pins of ellijay_revd: 705 signal pins as in the reference, layer, shape and place

with the reset runs, the floorplan, spare and scan checks on the tree stage's chains
and revision C's 17 proofs, and ``make test-pins-revd`` fails as it must (1 of 705
pins). Lane 3's memories are still the earliest clock pins (349.5 ps) and lane 2's
flops the latest (440.3 ps), so the memories' lead is inside the target by 9.1 ps,
by the layout rather than by a rule.

The top's sign-off with ``--record`` (figures in runs/signoff.csv, so record not
judged)::

    SIGNOFF OPEN ellijay_revd (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail physical_overhead_cells: 5285 (at most 4390)

Setup is +44.1 ps at SS and hold +4.1 ps at FF (against +37.3 and +5.4 ps at the
release), the workload's power 161.41 mW (clock 1.87, sequential 2.88,
combinational 1.14, memories and partitions 155.52, leakage 0.42), static drop
1.43%, and DRC and LVS are clean. The top holds 21,756 placed cells against 22,288
with its pins placed anew, so its own cells are 5,285 against 5,817. By class on the
sign-off's extraction (``make revd-overhead``) it has 440 hold cells (426 at the
ports, 10 on scan hops, 2 functional and 2 at memory inputs), 2,755 repair buffers
and 694 port buffers. Its levels
check reads the partitions' release runs, which fail the release bars on their
goals only.

Revision D's hand-off views were built from this layout (``make handoff
REVISION=D``) and read back by ``make check-handoff REVISION=D`` at every level, and
``make test-handoff REVISION=D`` failed on its two bad views as it must. The top's
LEF is the same file, byte for byte, as revision A's (``build/handoff/revA``), its
707 pins and its obstructions included.

The gain's floor port, after release 1.2
----------------------------------------

Release 1.2's gain of revision D drove ``spare_out[0]`` with the floor's engage
pulse, as revision B's metal-only change must, so it kept three free spare boundary
pins of the four that every partition must keep (review row 27). From commit 1655216
the gain sends the pulse on an output of its own, ``floor_engage``, and ties
``spare_out`` low again (``eco/floor_port.patch``, applied after revision C's three
patches); the top's FLOOR takes the new port. The gain's constraints for the port are
in ``flow/sdc/gain_revd.sdc``, which reads revision A's and adds the port in the same
budget. The new own check ``check-spare-pins-revd`` traces each partition's
``spare_out`` back to a tie-low cell through buffers alone and requires that
``spare_in`` reaches no cell; it fails on release 1.2's gain of revision D::

    FAULT revd/gain: spare_out[0] is not tied low: driven through output5318 (BUFx2_ASAP7_75t_L) <- _28031_ (AND4x1_ASAP7_75t_L)

and on revision B's gain (``make test-spare-pins-revd``). The gain and the top were
synthesized and laid out again in the release's build folder; the lane of revision D
is unchanged.

The first top over the new gain held its own routed hold repair at +9.1 ps, but the
flat timing missed hold by 0.2 ps on seven sample inputs (``u_lane1/smp_data_q[4]``,
``u_llr_input.smp_first_q`` and five more). Flat timing counts the input budgets from
the register nearest the mean clock arrival of the whole block, here a gain register
at 206.1 ps at FF, and read these inputs 9.3 ps worse than the top's own run over the
partitions' views (5.6 ps at the earlier layout). A hold margin of 13 ps for every
path in the routed repair was tried and taken back: its first round reached 4.0 ps on
a scan hop between the row output's gated branches, and the later rounds were undone.
From commit 9f5b3d9 the layout of revision D's top alone holds the sample and LLR
inputs 5 ps earlier (``flow/sdc/ellijay_revd_layout.sdc``); the sign-off and the own
checks read the top's constraints unchanged.

====================================  ============  ============  ============
Figure                                Release 1.2   94dfb88       9f5b3d9
====================================  ============  ============  ============
Gain synthesized cells                25,114        25,114        24,845
Gain placed cells                     27,291        27,291        27,079
Gain own cells (goal 2,070)           2,177         2,177         2,234
Gain setup at SS, hold at FF          +43.6, +9.9   +43.6, +9.9   +46.2, +9.7
Gain workload power                   28.96 mW      28.96 mW      28.90 mW
Free spare boundary pins of the gain  3             3             4
Top synthesized cells                 16,471        16,471        16,440
Top placed cells                      22,288        21,756        21,972
Top own cells (goal 4,390)            5,817         5,285         5,532
Top setup at SS, hold at FF           +37.3, +5.4   +44.1, +4.1   +30.8, +7.4
Top workload power                    161.45 mW     161.41 mW     161.30 mW
Flat setup and hold (own check)       +17.3, +9.2   +33.5, +9.1   +12.0, +3.2
Flat insertion and skew (own check)   453.2, 108.9  440.3, 90.9   410.3, 96.3
====================================  ============  ============  ============

Times are in ps. The gain's RTL with the port synthesized to 269 cells fewer, and its
layout placed 212 fewer, so its own cells rose by 57 while the gain shrank. The top's
sign-off with ``--record`` (figures in runs/signoff.csv, so record not judged)::

    SIGNOFF OPEN ellijay_revd (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of revision D passes on this build (``make own-checks-revd``):

    PASS flat timing: func mode, setup WNS 12.0 ps TNS 0.0 ps at SS, hold WNS 3.2 ps TNS 0.0 ps at FF
    PASS clock tree: insertion 410.3 ps (limit 595), skew 96.3 ps (limit 100) over 26365 flop and 35 memory clock pins, nominal SS
    PASS SLVT share: SLVT 11.3% of 127375 cells over all levels (limit 35%)
    PASS scan shift: 32 chains of 68 to 867 flops, 64 bits each out after exactly the chain's length
    PASS pins of ellijay_revd: 705 signal pins as in the reference, layer, shape and place
    PASS spare-pins gain_revd: spare_in[1:0] reach no cell and spare_out[1:0] are tied low
    PASS spare-pins lane_revd: spare_in[1:0] reach no cell and spare_out[1:0] are tied low

with the reset runs, the floorplan, spare and scan checks on the tree stage's chains
and revision C's 17 proofs on revision D's RTL. The memories' lead now keeps the skew
target by 3.7 ps, again by the layout (review row 22). The gain's bench, coverage and
mutants pass (27 of 30 mutants, 16 of 20 in control, the same as before the port).

The top's static drop is 1.42%, and DRC, LVS and routing are clean. Its hold cells
from the routed repair rose from 423 to 481 with the earlier sample and LLR inputs,
and its own cells from 5,285 to 5,532; the mutants are revision C's five survivors.
The gain's and the top's goals on the layout's own cells stay in signoff/pending with
these figures.

Revision D's hand-off views were built again from this layout (``make handoff
REVISION=D`` at commit f1bdffe, whose layout files are those of 9f5b3d9) and read
back by ``make check-handoff REVISION=D`` at every level, and ``make test-handoff
REVISION=D`` failed on its two bad views as it must. The gain's views carry
``floor_engage`` with its arc from ``clk``, and the top's LEF is still the same file,
byte for byte, as revision A's. The picture runs/ellijay_revd_layout.png is now drawn
from the top of the mended RTL (Release 1.3, in runs/).

Workload power on the mended RTL
--------------------------------

Laid out again on the mended RTL (commit e014ec7, with the top's tree bounded at 30 ps
against the flat skew, Functional faults at the ports in runs/), revision D's lane
drew 27.36 mW against its goal of 27.3 mW and the top 162.78 mW against 161.6 mW. The
top counts each partition with the power of its own sign-off, so the four lanes gave
0.96 mW of the top's excess over revision A's 161.29 mW, and the top's own clock,
2.31 mW against revision A's 1.71 mW, most of the rest. By instance class from the
sign-off's power report (mW):

=====================  ==============  ==============
Class                  lane A / D      top A / D
=====================  ==============  ==============
Clock leaf buffers     0.77 / 0.93     1.23 / 1.37
Other clock buffers    0.14 / 0.15     0.39 / 0.85
Flops                  1.98 / 2.05     2.92 / 2.93
=====================  ==============  ==============

The lane's tree had 165 leaves against revision A's 134, because the builder aims its
leaves at 37.5 ps of slew where the rows have room, and the rows of revision D, whose
placement keeps no buffers of its own, have more. Setup repair had sized 153 more flops
up to x2 to x4 than in revision A. At the top a skew bound of 30 ps lies below the
49 ps that the builder keeps back for routing, so it balanced the tree to no skew,
with 411 buffers against revision A's 267.

Each trial was a whole layout of the changed levels in a scratch build folder over
the committed partitions, with a settings file given through ``LAYOUT_TRIAL``, and
its power was read by ``signoff run --only power`` on that build. The top's trial
power counts the lanes with their own trial runs, added by hand, since a partial run
of a lane is not read by the top.

=================================================  =====  ======  =========  ========  ======
Trial                                              Level  Leaves  Power      Own       Flat
                                                                  (mW)       cells     skew
=================================================  =====  ======  =========  ========  ======
Mended RTL, commit e014ec7                         lane   165     27.36      1,983     -
Flops kept at size, leaves of at most 32 sinks     lane   171     27.21      1,995     -
Flops kept at size, leaves aimed at 50 ps          lane   141     27.08      1,807     -
Mended RTL, commit e014ec7, bound 30 ps, leaves    top    252     162.78     5,987     76.9
of at most 28 sinks (kept)
Leaves of at most 26 sinks, bound 45 ps            top    312     -          -         -
Bound 60 ps, no skew on purpose                    top    246     161.29     -         84.1
The same, leaves aimed at 50 ps                    top    207     161.15     -         96.9
Bound 30 ps, leaves of the builder's own size      top    283     -          -         -
=================================================  =====  ======  =========  ========  ======

Skew is in ps, from the own clock tree check on extracted wires. A cap of 32 sinks
made more leaves than the slew aim alone, so the lane's leaves are aimed at 50 ps
instead, inside the sign-off's 60 ps limit at the registers' clock pins (36.5 ps at
typical in the lane's sign-off). Its sign-off at commit 6ca8cbf passes every check,
both goals included::

    SIGNOFF PASS lane_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's trial with a cap of 26 sinks made 312 leaves and was stopped before its
power was read. The trial at revision A's bound of 60 ps with ``-may_skew 0`` drew
0.38 mW less in its own clock, and was committed (6ca8cbf) after its power and flat
skew alone had been read. Its whole sign-off and own checks then failed it. The tree
clocked the LLR input registers ``u_llr_input.held_data`` about 30 ps after the
block's mean at FF, the routed hold repair undid its rounds on those inputs, and the
router left violations round regfile bank 0::

    fail hold/func/SS: -0.052132 ns (at least 0), llr_data[44] to u_llr_input.held_data[44]$_DFF_P_/D; 64 of 12299 endpoints miss, by 2.695 ns in all
    fail opens: 2 of 24249 signal nets open: spare_26_low (...), net17301 (...)
    fail slew/func/SS: 7 pins over; worst rebuffer16130/A 0.3374 ns (at most 0.32), ...
    FAIL flat timing: func mode, setup WNS 21.3 ps TNS 0.0 ps at SS, hold WNS -31.3 ps TNS -1547.4 ps at FF; negative hold slack

with six more router rule violations at about 152 um, 178 um. Leaves aimed at 50 ps on
the same bound would have saved another 0.14 mW but left the flat skew 3.1 ps inside
its limit. At a bound of 30 ps with leaves of the builder's own size, the tree had 283
leaves and 444 buffers, and the detailed route ended far from closing (358
violations).

Over the new lanes, the top's own settings of commit c76f2df (a bound of 30 ps and
leaves of at most 28 sinks) did not route either: the detailed route ended with 132
violations, and the routed repair undid its last round. The global route of every
top of revision D puts 137% to 141% of what detailed routing can fill at about
(154, 165) um, in front of regfile bank 0's pin face, where revision A's top has its
tightest area at 120% elsewhere; revision D's top of commit c76f2df routed clean over
the old lanes at 138%. A last trial kept the placer out of twice the band in front
of the regfiles' pins (8.64 um) and a larger share of M4 (0.15) off the global
routes there. It reached setup +27.4 ps and hold +6.4 ps on its own extraction, and
flat timing +27.5 and +6.4 ps with a flat skew of 84.6 ps, but its sign-off found one
short on M6 at 152.1 um, 172.2 um, beside bank 0's pin face. Taking the wires of the
two nets off and routing them again on the routed database left the short in place.

=================================================  ============  ===========================
Top over the new lanes                             Detailed      Result
                                                   route
=================================================  ============  ===========================
Bound 60 ps, no skew on purpose                    closed        hold -52 ps at the LLR
                                                                 inputs, 2 opens, 9 rule
                                                                 violations
Bound 30 ps, leaves of the builder's own size      358 left      stopped
Bound 30 ps, leaves of at most 28 sinks            132 left      not signed off
(commit c76f2df)
The same, hold band 8.64 um, M4 0.15               1 left        one short on M6
=================================================  ============  ===========================

The lanes' change was therefore taken back with the top's, and revision D's settings
are those of commit c76f2df again, whose layouts the release run built (Release 1.3,
in runs/). Three attempts at each level leave the workload's power missed at the lane
(27.36 mW against 27.3 mW) and at the top (162.78 mW against 161.6 mW) in routed,
clean layouts. The lane's best, 27.08 mW with 1,807 own cells and a whole sign-off
that passed, stands only with a top that could not be routed over it, and the
top's best estimates (161.29 and 161.15 mW) stand only in layouts that failed. The
cause that remains is the top's congestion in front of regfile bank 0, which a
floorplan change of revision D's top would have to relieve.

Revision D's levels of commit c76f2df were then signed off in the release's build
folder (Release 1.3, in runs/), after the release run, with the locked limits beside
it and ``--record`` (figures unchanged in runs/signoff.csv, so record not judged)::

    SIGNOFF FAIL gain_revd (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lane_revd (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ellijay_revd (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

    fail physical_overhead_cells: 2272 (at most 2070)          (gain_revd)
    fail physical_overhead_cells: 1983 (at most 1890)          (lane_revd)
    fail power_mw: 27.358 (at most 27.3)                       (lane_revd)
    fail physical_overhead_cells: 5987 (at most 4390)          (ellijay_revd)
    fail power_mw: 162.78 (at most 161.6)                      (ellijay_revd)

The lock, mutants (26 of 30, 19 of 20 in control at the top), DRC, LVS and every
other check pass, with setup +55.0, +60.9 and +30.9 ps and hold +9.8, +3.7 and +6.8
ps at the gain, the lane and the top. Its hand-off views were built again from these
layouts (``make handoff REVISION=D``) and read back at every level (``make
check-handoff REVISION=D``), and its own checks passed in the release run.


Not done
--------

No lockup latch was inserted, since no chain crosses a level and the few hops between
branches were left to hold repair. The port buffers were not removed, since the
electrical check asks for them. The floorplan is revision A's.
