Ellijay-CE integration notes
============================

Ellijay-CE tracks the uplink channel of one 40 MHz carrier, and the SoC holds two,
one per carrier. It takes FFT samples on its south edge and the detector's
LLRs on its north edge, and returns each resource block's predicted channel rows to
the detector. Ports, registers and the outcome of every port case are given in the
Ellijay-CE interface. These notes give what the chip around the block must provide
and what it receives.

Samples and LLRs
----------------

The FFT and the detector must keep these rules. The block checks the symbol marks
and drops any subcarrier whose sample has been overwritten, but it cannot repair a
stream that breaks them.

=================  ==================================================================
Rule               Guarantee
=================  ==================================================================
Order              Samples and LLRs carry one subcarrier a word, in subcarrier order,
                   for the same subcarriers in the same order.
Symbol marks       ``smp_first`` and ``llr_first`` are high on subcarrier 0 of every
                   symbol and on no other. A symbol has 1,272 subcarriers
                   (positions 0 to 1,271).
Lead               A sample is at most 64 subcarriers ahead of the next LLR still to
                   be accepted, the samples of a symbol sent without LLRs not
                   counted, and each LLR comes at least one cycle after its own
                   sample.
Rate               Samples arrive at the carrier's rate, one subcarrier every 22.4
                   cycles on average (1,272 subcarriers x 14 symbols in 0.5 ms at
                   800 MHz), and never more than one a cycle.
=================  ==================================================================

The block completes one subcarrier every 18 cycles for a lone block and every 15
cycles while two blocks are queued, so it keeps up with the carrier but cannot
absorb a symbol's samples in a burst. With the engine otherwise idle and
``row_ready`` high, the eighth row of a block leaves at most 64 cycles after the
block's last LLR is accepted (55 as designed), which the detector's 64-cycle buffer
needs.

A subcarrier whose sample is more than 112 subcarriers older than the newest is
dropped and counted (OVERRUN and DROP_COUNT). This happens when ``row_ready`` is low
for a long time while samples keep arriving, because LLRs wait while rows wait, and
when the samples of a symbol sent without LLRs come in a burst while subcarriers
still wait. A symbol mark out of place sets MISMATCH, and the streams realign at the next symbol. The
outcomes are listed in the Ellijay-CE interface (Stream alignment, Sample
overwrite).

Clocks and port timing
----------------------

===========  =========================  ============================================================
Clock        Frequency                  Requirement
===========  =========================  ============================================================
``clk``      800 MHz, 100 MHz in shift  Balanced to the same root as the FFT and detector blocks.
                                        Insertion delay from the ``clk`` pin to every flop and macro
                                        clock pin of every level is at most 595 ps at SS, with at
                                        most 100 ps of skew among them.
``reg_clk``  100 MHz                    Asynchronous to ``clk``. Every crossing is synchronized
                                        inside the block.
===========  =========================  ============================================================

Port delays count from the mean clock arrival at the block's port registers, not
from the clock root. The FFT and detector flops that launch and capture these
signals must therefore be clocked from the same balanced tree. An input budget of
625 ps then leaves 1,250 - 625 - 30 = 595 ps inside the block.

=====================================  ======  ========================
Ports                                  Edge    Budget outside the block
=====================================  ======  ========================
``smp_*``                              south   input 500 ps
``llr_valid``, ``llr_first``           north   input 625 ps
``llr_data``, ``row_ready``            north   input 625 ps
``llr_ready``, ``row_valid``           north   output 550 ps
``row_block``, ``row_antenna``         north   output 550 ps
``row_data``                           north   output 550 ps
``reg_*``                              west    40% of 10 ns, in and out
``scan_*`` (shift mode)                west    40% of 10 ns, in and out
``clk``, ``rst_n``, ``reg_rst_n``      west
=====================================  ======  ========================

The block is timed with every input driven by BUFx2_ASAP7_75t_R and every output
loaded with 10 fF, at SS (0.63 V, 100 C) and FF, with hold met at both. The clock
uncertainty is 30 ps for setup and 8 ps for hold.

Resets
------

Both resets are asserted and released asynchronously at their pins and are
synchronized inside the block. Either can be asserted alone, and the other domain
keeps running.

=============  =================  ==========================================================
Reset          Minimum length     Effect when asserted alone
=============  =================  ==========================================================
``rst_n``      8 ``clk`` cycles   Every register of the register map returns to its reset
                                  value, the configuration registers included. Open blocks
                                  and rows in the row FIFO are lost, and the LLR stream
                                  leaves alignment. ``llr_ready`` and ``row_valid`` stay low
                                  until the memory sweep after release ends, and
                                  ``llr_ready`` rises 137 ``clk`` cycles after ``rst_n``
                                  rises. A register access waits for the reset to end.
``reg_rst_n``  4 ``reg_clk``      ``reg_ack`` and ``reg_rdata`` fall to 0. A write already
               cycles             passed to the ``clk`` side completes, and the registers
                                  keep their values. A new request is taken once ``reg_req``
                                  has been low.
=============  =================  ==========================================================

The length of ``rst_n`` counts the synchronizer (2 cycles), the three register
stages that carry the reset to every level (3) and a clock gate's latch with two
edges in reset (3). Software must rewrite the configuration registers after every
core reset.

Register port
-------------

The port is a four-phase request and acknowledge handshake, synchronous to
``reg_clk`` at the pins:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them stable while ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. After a read, ``reg_rdata``
   is valid until ``reg_ack`` falls.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``, and the next request may follow in the next cycle.

An access takes about ten ``reg_clk`` cycles. The register map is in the
Ellijay-CE interface (Registers).

Scan
----

Every flip-flop except the two synchronizer stages of each crossing is on a scan
chain. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en``
also drives the test enable of every clock gate, and it must be 0 in functional
mode.

=====================  ========================================
Bits of ``scan_in``    Chains
and ``scan_out``
=====================  ========================================
0 to 4                 gain, five chains
5 to 24                lanes 0 to 3, five chains each in order
25 to 30               top, ``clk`` domain
31                     top, ``reg_clk`` domain
=====================  ========================================

The 32 chains are stitched by placement. The ``clk`` chains are balanced within
10% of each other, and the ``reg_clk`` chain is shorter.

Footprint
---------

The block is a rectangle of about 2:1, first estimated at 331 x 165 um of core and
resized from the first synthesis. Samples enter on the south edge, the detector
interface is on the north edge, and the clocks, resets, register port and scan are
on the west edge. Signals route on M2 to M7 at the top and on M2 to M6 in the
partitions.

Power
-----

======================  =================================================================
Item                    Value
======================  =================================================================
Supplies                VDD and VSS only
Grid                    M8 and M9 mesh over the whole die, carrying power only
Feed                    flip-chip bumps over the die, 50 um apart for each rail, on M9
Macros                  28, each drawing 1.5 mW
Static IR drop          3% of each rail, shared as 2% in the top's grid (bumps to cell
                        and partition pins) and 1% within each partition
======================  =================================================================

Hand-off views
--------------

Every level is delivered as a hard block with the views below, for revisions A, B
and D. ``make handoff`` writes revision A into ``build/handoff/revA/LEVEL`` from the
routed levels, ``make handoff REVISION=B`` writes revision B into
``build/handoff/revB/LEVEL`` from its metal-only layouts, and ``make handoff
REVISION=D`` writes revision D into ``build/handoff/revD/LEVEL`` from its own layouts
of every level. A level that a revision leaves as it was gets the views of the
revision that last changed it, so revision B's lanes are revision A's.

=========  ===============================  ===========================================================
View       File                             Contents
=========  ===============================  ===========================================================
GDS        ``LEVEL.gds``                    Layout. The top's contains the layouts of its partitions.
LEF        ``LEVEL.lef``                    Abstract with the pins, and every routing layer that the
                                            level uses blocked over its outline.
Liberty    ``LEVEL_slow.lib``,              Timing model at SS (0.63 V, 100 C), TT and FF. Each corner
           ``LEVEL_typical.lib``,           is written in a session of its own, because with several
           ``LEVEL_fast.lib``               corners loaded the fast model takes slow delays.
Netlist    ``LEVEL.v``                      Routed netlist, fillers left out.
SPEF       ``LEVEL_slow.spef``,             Extracted parasitics of the level's own wires. The PDK has
           ``LEVEL_typical.spef``,          one set of extraction rules, so the three files come from
           ``LEVEL_fast.spef``              the same extraction.
SDC        ``LEVEL_func.sdc``,              Constraints of each mode, written as sign-off reads them
           ``LEVEL_shift.sdc``              once the clock tree is built.
=========  ===============================  ===========================================================

The timing models are written without driving cells and without a mode, so
``scan_en`` is free in them and they hold the arcs of both modes. The port
delays in the SDC files count from a reference register pin whose clock arrival is
nearest the mean of the level's port registers, as in the constraints of the Ellijay-CE
specification. The partitions' memories have a single typical Liberty view, which
every corner reads, so their timing in these models is an estimate.

===========  ===================================  ===================================
Level        Revision A                           Revision B
===========  ===================================  ===================================
``gain``     Routed gain, ``spare_out`` tied low  The variance floor built from the
                                                  spare group beside the S register,
                                                  and ``spare_out[0]`` driven by a
                                                  spare buffer with the engage pulse
``lane``     Routed lane                          The views of revision A, unchanged
``ellijay``  Routed top with revision A's         The FLOOR bit of EVENTS set from
             partitions                           the gain's ``spare_out[0]`` through
                                                  a spare flop, with revision B's
                                                  gain and revision A's lanes
===========  ===================================  ===================================

Revisions A and B have the same outlines, pins, placement and clock trees, so one
floorplan at the chip level serves either. Revision D, laid out anew with
revision B's function, has its own placement, clock trees and partition pins, and
takes every signal pin of its top from revision A's routed top: its top's LEF is the
same file as revision A's, so it drops into the same chip floorplan. Revision D's
gain sends the floor's engage pulse to the top on an output of its own,
``floor_engage``, and keeps ``spare_out`` tied low, so its four spare boundary pins
are free for a metal-only change. The port lies inside the top, so the chip sees no
difference.

``make check-handoff REVISION=A`` (or ``B`` or ``D``) reads a revision's views back
after ``make handoff``. For each level it requires every file of the table above, the
LEF's outline and every pin shape equal to the routed DEF's (the power pins' shapes
among the DEF's), the netlist's ports equal to the LEF's signal pins, and the level as
the GDS's only top cell, holding the partitions at the top. In the timer each corner's
netlist must link with that corner's SPEF read and no loaded net left without
parasitics, each mode's SDC must define the level's clocks, and each delay arc of the
timing models must be slower at SS than at TT and at TT than at FF.

The top places one gain (``u_gain``) and four lanes (``u_lane0`` to ``u_lane3``, west
to east lane0, lane1, gain, lane2, lane3) from the partitions' LEF and Liberty, with
lane2 and lane3 mirrored about the vertical axis. Its own netlist instantiates
``gain`` and ``lane`` as modules, so the top's netlist is used together with the
partitions' netlists. Its SPEF covers the top's wires only. Flat timing reads each
partition's SPEF once for each of its instances, under the instance's name. The
top's GDS, LEF and Liberty stand for the whole block at the chip level, where the SoC
places two copies, one per carrier.

Revision B
----------

Revision B is a metal-only respin of revision A. Placement, the clock tree and every
pin stay as they are, masks change from V1 up, and an XOR of the two revisions' GDS
shows no change below V1. Both revisions are delivered, because the variance floor
awaits the operator's approval.

===============  ================================================================
Change           Effect
===============  ================================================================
Variance floor   When S is valid and below 2^18 (0.0625), the gain engine uses
                 2^18 - 1 for S before the reciprocal.
FLOOR status     EVENTS bit 2 is set when the floor engages and is cleared by
                 writing 1. It reads 0 in revision A.
===============  ================================================================

The ports, constraints and limits of both revisions are the same.

The layouts of revisions A and B in release 1.2.1 and earlier keep the clear races
of Design review row 17, in which a CONTROL.CLEAR write next to an LLR that opens a
block, or next to a block whose last subcarrier waits for row credit, loses or keeps
that block's state.
