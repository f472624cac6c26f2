Revision C on the routed revision B
===================================

Runs: ``make revc-layout`` (``eco/clear.tcl`` on revision B's routed top of release
1.0.2, commit 8da03f6), ``make equivalence-revc-synth``, ``make equivalence-revc``,
the own checks of revision C, and ``signoff run signoff/ellijay_revc.toml`` as a
whole run in a working checkout at commit ca48480, with the bench of that commit, and
with ``--record`` at commit 6806219. The release run of commit f084f60 repeated the
change with the same gates, nets and slacks (Release 1.1, in runs/).

The cause
---------

The clear control decides that the input side has drained from the block count, the
LLR register and a quiet count that restarts while the launch register or a beat
stage holds a subcarrier. An LLR taken in the cycle of the decision and a subcarrier
launched in the cycle before it are in none of these, so either one reaches the gain
during its sweep (review row 17, Clear races at the ports, in runs/).

The patch
---------

``eco/clear.patch``, applied after revision B's two patches, adds the LLR taken
(``llr_valid && llr_ready``) and ``launch_valid`` to the drain decision. During the
drain it also keeps ``llr_ready`` high in the cycle after an LLR that carries
``llr_first`` or that comes at a block boundary of the aligned stream, so that the
block it opens is taken whole before the sweep. Before the patch was written, a review
of the planned change by an engineer who wrote none of it found that the planned ready
term held ``llr_ready`` high for any LLR taken with no block open, so LLRs discarded
back to back would hold the clear off. The term was narrowed to the one above at no
gate cost (review rows 18 to 21).

The change on the layout
------------------------

``eco/clear.tcl`` reads revision B's routed top, finds every net by structure (the
NOR2 in front of the clear pulse flop, the NAND2 of ``llr_ready`` and ``llr_valid``,
the OA331 in front of the ``llr_ready`` flop that gates the clear state with the
open-after term, and the D side of the alignment and position flops), wires free
spare gates of the nearest clusters, routes the changed nets again and stops if a
cell is added, moved, removed or resized.

=================================  =======================================================
Spares                             Use
=================================  =======================================================
NAND2 ``spare_24_0``               LLR taken or launch, from their inverted nets
NOR2 ``spare_24_1``, INV           the drain decision with that term, which replaces the
``spare_4_2``                      inverted decision at both of its loads
NOR2 ``spare_22_1``, ``spare_6_1``,  next subcarrier position zero, and with the next
NAND2 ``spare_22_0``, NOR2         alignment the block boundary
``spare_47_1``
INV ``spare_22_2``, AOI22          LLR taken with ``llr_first`` or at the boundary
``spare_22_3``
INV ``spare_6_2``, NAND2           revision A's open-after term with it, which replaces the
``spare_6_0``                      term at the OA331
=================================  =======================================================

``PASS spare-count: floor 25 gates, status bit 1 flop and 9 gates, clear 11 gates and
0 flops`` (``make check-spare-count-revc``), against the change's share of 12 gates and
2 flops. No flop is taken, so the scan chains are those of revision B. The alignment's
inverted next value and ``launch_valid``'s inverted output already exist as nets, so no
polarity inverter was needed. 26 nets were routed again, with no router violation and
no antenna.

Timing
------

In the functional mode, from the ECO's own reports on extracted wires:

==========================================  =============  ==============
Path                                        Revision B     Revision C
==========================================  =============  ==============
Worst setup at SS, whole top                +17.9 ps       +17.9 ps
Worst hold at FF, whole top                 +5.5 ps        +5.5 ps
Setup through the new ready term            -              +92.3 ps
Setup through the new drain decision        -              +23.5 ps
                                                           (``u_clear.guard[2]``)
Hold through the new ready term             -              +58.2 ps
Hold through the new drain decision         -              +85.4 ps
==========================================  =============  ==============

No repair stage was needed: the change met setup at SS and hold at FF in both modes
as routed.

Equivalence
-----------

``make equivalence-revc-synth`` proves the synthesis of the patched RTL equal to it
(exit 0, 18 s), and the sign-off's equiv check proves the routed revision C top
against that synthesis. The equivalence checker run directly on the routed top against
the patched RTL (``make equivalence-revc``) stayed inconclusive: it found no relation
between the registers within its 1,200 s, with revision C's own synthesis and with
revision A's as hints, and also with the reset named. The same run on revision B's
routed top against its RTL is inconclusive in the same way, so this is a limit of the
direct run on the whole top, not of revision C.

What held
---------

==========================================  ==============================================
Check                                       Revision C
==========================================  ==============================================
Placement, clock tree, pins, outline        0 changes (sign-off frozen check)
Cells added, removed, resized, moved        0
GDS below V1, top                           the same on 22 layers as revision A and as
                                            revision B (``make check-gds-xor-revc``)
Clear races at the ports                    every offset of every sweep passes (Clear
                                            races at the ports, in runs/)
Proofs                                      17 jobs of ``make proofs-revc`` prove, each twin
                                            fails; ``beat_ready_drain`` and
                                            ``clear_drain`` fail on revision B's RTL
==========================================  ==============================================

Open
----

* The top's mutants catch 25 of 30, with revision B's five survivors (Surviving
  mutants and their answers, in runs/).
* The frozen check counts each V1 via onto a reconnected spare pin as a change of M1
  (78 at the top, revision B's 47 among them). The GDS XOR below V1 against both
  earlier revisions stands in. It is listed as a fault of the command in
  ``signoff/pending``, with the levels check that follows the gain of revision B.
