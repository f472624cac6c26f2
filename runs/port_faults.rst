Functional faults at the ports
==============================

Seven cases run at the top's ports with inputs that the interface manual allows gave
wrong rows, lost subcarriers or a wrong register value. Six were faults of the RTL
frozen at commit daf1b74, and so of every revision built from it; the seventh was the
clear race of review row 17, which revision C mended in metal on revision B only. Each
cause is now mended in the base RTL, which every revision builds from through the
patches of ``eco/``, and every level is laid out again. Review rows 30 to 36 hold the
cases, and rows 37 to 44 the case review of the mended documents.

Runs: the bench runs named below at commit ac74f69 (before) and on the merged RTL
(after); the listed runs of every level through ``signoff run --only design,bench``;
the layouts of revisions A, B and D from ``make layout``, ``make revb-layout`` and
``make revd-layout``; the sign-offs and own checks in the table at the end.

Causes and mends
----------------

================================  =====================================================  ==========================================
Case                              Cause and mend                                         Test, before and after
================================  =====================================================  ==========================================
1. Subcarriers dropped with       The room term of ``llr_ready`` counted the waiting     ``full_lead``: DROP_COUNT 64 on a symbol
``row_ready`` high                subcarriers, but pair frames issue two blocks side     of 240 (580 on one of 1,272) before, 0
                                  by side, so the oldest waiting subcarrier lay up to    after, OVERRUN clear and the rows equal
                                  59 numbers behind the newest LLR and its sample was    to the model's
                                  overwritten. Room is now a span of sequence numbers
                                  against the oldest waiting subcarrier and a held
                                  pair B, below 48.
2. The filter diverges above      S saturated at 4.0 (Q2.22) while four layers of        ``modulation_tracking``: 16QAM, 64QAM and
QPSK                              16QAM to 256QAM reach 7.2 to 10.6 at the reset         256QAM rows 1,612%, 1,616% and 1,487% off
                                  configuration. S is now Q6.22 in 28 bits, its bound    alpha h before, within 5% after and equal
                                  derived in the specification (Range of S); the         to the model's
                                  reciprocal normalizes 28 bits and the floor keeps
                                  its value threshold through a kept NAND2.
3. A forward jump overwrites      An LLR numbered 128 or more above a waiting word was   ``jump_after_stall``,
waiting buffer words              written over it. ``llr_ready`` now stays low while a   ``jump_after_discard``: the assertion
                                  stale subcarrier waits, so no word is reused before    ``buffer_word_current`` fired before,
                                  it is read.                                            not after
4. Two blocks' rows collide       Two predictions of a lane can come 6 cycles apart,     ``row_collision``: the assertion
                                  and the lanes' rows assumed 8. Every lane now sends    ``lanes_one_row_a_cycle`` fired and a row
                                  a block's rows in one eight-cycle window that opens    was lost before; all sixteen rows after
                                  only when the previous one has ended.
5. A register read across a       ``rst_n`` cleared the clk side's acknowledge while     ``reset_access``: NOISE read 0x010000
core reset                        the reg_clk side's synchronizer carried it, and the    13.4 cycles after ``rst_n`` rose before,
                                  repeated access rewrote ``held_data`` picoseconds      the value written after; a port-alone
                                  from the edge that loads it. The acknowledge now       sweep over reg_clk phases saw
                                  falls only after the request, and ``held_data`` is     ``held_data`` change 1 ps before a load
                                  written once a request.                                before, 20 ns or more after
6. A symbol start at the fifth    The lanes took the sample held at their pins in        ``first_sample_edge``: edge 5 failed
edge after ``rst_n`` rises        their first cycle out of reset, the top did not. The   before, edges 2 to 11 pass after
                                  lanes now drop it as the top does.
7. The clear races of revisions   The drain decision missed an LLR taken and a launch    ``clear_open_block`` and the three clear
A and B                           in its own cycle. Revision C's fix is in the base      race cases (``make clear-races``): failed
                                  RTL.                                                   on A and B before, pass on A, B and D
================================  =====================================================  ==========================================

Revision C leaves the build, since its change is now in every revision: its patch,
ECO script, reference generator and configuration are kept in ``eco/revc/`` and run
at commit f1bdffe (release 1.2.1). Revision D's source is revision B's patches and the
gain's floor port.

Revision B on the new layout
----------------------------

Revision B's two ECO scripts ran on the routed levels of the new revision A. The
floor took 21 spare cells at the gain (the engage NOR2 on the kept zero test of
S[27:18] and the inverted ``s_valid``, 18 forcing NOR2, a buffer, and the buffer to
``spare_out[0]``), against 25 gates before. The status bit's script first stopped::

    Error: sticky.tcl, 71 no OR2 in the fan-in of EVENTS[1] takes its inverted data bit and one decode

because synthesis of the mended top merged the clear of EVENTS[1] into an OA331. The
script now takes any gate of that fan-in with the inverted data bit beside an
inverted write decode, and placed the bit with 8 spare cells.

The gain's first sign-off of revision B then missed one port budget::

    fail output_setup/func/SS: -0.009967 ns (at least 0), s_value[27]$_DFFE_PP_/QN to spare_out[0]

The engage path now runs through the three levels of the zero test of S[27:18] and
the kept NAND2 before the engage NOR2, which drove both the floor's buffer and the
long wire to the spare buffer halfway to the port (82 ps), and that buffer drove the
rest (103 ps). A budget of half the period for that port was tried and taken back,
because the sign-off holds every port to its 60% outside budget. Buffers a third and
two thirds of the way were slower (729 ps against 698 ps at the port in the ECO's own
report). The spare buffer nearest the engage gate, which drives the whole wire,
brought the arrival to 664 ps in the ECO's report, and the sign-off's setup slack of
revision B's gain to +23.8 ps.

Revision D's clock tree
-----------------------

Revision D laid out again on the mended RTL failed its own clock tree check::

    FAIL clock tree: insertion 466.9 ps (limit 595), skew 100.7 ps (limit 100) over 26397 flop and 35 memory clock pins

The earliest pins were lane 0's memories (366.2 ps, a buffer level ahead of their
flops by design), the latest the top's configuration registers (466.9 ps). The top's
tree, built with revision A's skew bound of 60 ps, reached lane 0's clock pin 39 ps
before lane 2's (lane means 398.1 and 436.7 ps) and spread the top's own flops over
56 ps. With a bound of 30 ps for revision D's top (``flow/levels/revd/ellijay.tcl``)
the check passes::

    PASS clock tree: insertion 449.4 ps (limit 595), skew 76.9 ps (limit 100) over 26397 flop and 35 memory clock pins

and the top's routed setup slack in the flow rose from +15.9 to +22.4 ps, with hold at
+9.1 ps.

Sign-offs
---------

Each level ran once with ``signoff run signoff/LEVEL.toml --record`` in one working
checkout, not as one ``make signoff`` from a clean checkout: revision A's levels and
revision D's partitions at commit 12fdc07, revision B's gain and revision D's top with
the files of commit e014ec7, revision B's top at commit 755c046. The ones before
commit 755c046 read a pending list that still held rows of revisions B and D, which
the locked pending list, empty at the time, did not admit, so their ``lock`` check
failed on those rows; the list then held only the two rows of the frozen check's
fault.

=============  =========  ========  ========  ===========  =============================================
Level          Setup      Hold      Power     Own cells    Verdict, besides ``lock``
=============  =========  ========  ========  ===========  =============================================
gain           +39.2 ps   +10.1 ps  29.13 mW  -            every other check passes
lane           +52.7 ps   +7.5 ps   27.12 mW  -            every other check passes
ellijay        +30.7 ps   +6.1 ps   161.29    -            every other check passes but ``levels``,
                                    mW                     which reads the partitions' verdicts
gain_revb      +23.8 ps   +10.1 ps  29.13 mW  -            ``frozen`` open (tool)
gain_revd      +55.0 ps   +9.8 ps   29.06 mW  2,272        ``goals`` (own cells, goal 2,070)
lane_revd      +60.9 ps   +3.7 ps   27.36 mW  1,983        ``goals`` (own cells, goal 1,890, and power,
                                                           goal 27.3 mW)
ellijay_revd   +30.9 ps   +6.8 ps   162.78    5,987        ``goals`` (own cells, goal 4,390, and power,
                                    mW                     goal 161.6 mW) and ``levels`` (follows the gain)
ellijay_revb   +30.7 ps   +6.1 ps   161.30    -            ``levels`` (follows the gain)
                                    mW
=============  =========  ========  ========  ===========  =============================================

Own checks: on revision A every one passes (flat timing +12.0 and +6.4 ps, clock tree
418.0 and 62.6 ps, SLVT 11.5%, scan shift over 32 chains, the reset runs, the S stage
margin at 610.9 ps, the floorplan, spare and scan checks, and 17 property proofs with
``register_port_hold``). On revision D every one passes with the top's new tree (flat
timing +22.4 and +8.5 ps, clock tree 449.4 and 76.9 ps, SLVT 12.6%, scan shift, the
reset run, the floorplan checks, ``check-pins-revd``, ``check-spare-pins-revd``) and
the 16 proofs on its RTL. On revision B every one passes (flat timing
+12.0 and +6.4 ps, clock tree 418.0 and 62.6 ps, SLVT 11.5%, scan shift with the
FLOOR flop on its chain, the reset run on the routed netlists, the spare count, with
the floor at 20 gates and the status bit at one flop and 8 gates, the GDS XOR below
V1 at both levels, and the 16 proofs on its RTL).

Not run this session: the bench runs at further seeds, the hand-off views of the new
layouts and their read-back, the pictures of runs/, and a release run from a clean
checkout.
