Release 1.0.2
=============

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit
8da03f6, with the locked limits beside it, in 3 hours 39 minutes (a seed sweep of six runs at a
time and a three-hour proof ran beside it, against 2 hours 1 minute for release 1.0.1).
The make target exits with an error because revision B's levels fail, as at release
1.0.1. It rebuilt both revisions from synthesis to GDS, ran the sign-off of each
level with the release bars, partitions first, and then the project's own checks of
each revision. CI (``.ci/run``) passed at the same commit from a clean clone with an
empty HOME in 20 minutes 40 seconds.

Release 1.0.2 differs from release 1.0.1 in its bench, its proofs and its records
only. The ``carrier`` run's reciprocal sweep takes its LLRs from a fixed family that
reaches every target S at every seed, the ``overrun`` run adds a stall at the highest
rates cut once by a clear and once by a core reset, and the unlisted ``clear_race`` run
shows the fault of review row 17, kept as three known misses. Four property proofs
were added to ``make proofs`` (14 jobs), and four that did not decide stand in
``make proofs-open``. The design, the draw and the layouts are those of release 1.0.

Verdicts
--------

=============  ================================================================================
Level          Last line of the sign-off report
=============  ================================================================================
gain           SIGNOFF PASS gain: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
               faults
lane           SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
               faults
ellijay        SIGNOFF PASS ellijay: 30 passed; not applicable: frozen, antenna, rebuilt, faults
gain_revb      SIGNOFF FAIL gain_revb (not signed off): 29 passed; failed: frozen; not applicable:
               antenna, rebuilt, levels, faults
ellijay_revb   SIGNOFF FAIL ellijay_revb (not signed off): 28 passed; failed: mutants, frozen,
               levels; not applicable: antenna, rebuilt, faults
=============  ================================================================================

Revision A passes the release at every level in this one run. Revision B fails only
on rows of ``signoff/pending``:

::

    fail layer/M1: 55 changes: _03953_ (VIA12 new at 24.111 97.083), ...        (gain_revb)
    fail layer/M1: 47 changes: _02948_ (VIA12 new at 65.583 165.429), ...       (ellijay_revb)
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    fail gain: build/signoff/gain_revb/report.json says FAIL                    (levels)

The frozen check was tried again with signoff 1.6d and counts the same V1 vias as
changes of M1, so both frozen rows stay as faults of the command.

Figures
-------

======================  ===========  ===========  ===========  ===========  ============
Figure                  gain         lane         ellijay      gain_revb    ellijay_revb
======================  ===========  ===========  ===========  ===========  ============
Setup slack, SS         +32.7 ps     +38.2 ps     +29.8 ps     +32.7 ps     +29.8 ps
Hold slack, FF          +7.8 ps      +9.4 ps      +5.8 ps      +8.7 ps      +5.8 ps
Synthesized cells       25,105       17,445       16,507       25,118       16,519
Power, workload         29.1 mW      27.2 mW      161.6 mW     29.1 mW      161.6 mW
Mutants caught          27 and 16    26 and 16    26 and 20    27 and 16    25 and 20
Subcarrier cycles       15           15           15           15           15
Block latency           55 cycles    55 cycles    55 cycles    55 cycles    55 cycles
======================  ===========  ===========  ===========  ===========  ============

Every figure equals release 1.0.1's.

Own checks
----------

Every own check of both revisions passed on the release build:

=========================================  ===============================================
Check                                      Result
=========================================  ===============================================
Flat timing, revision A, func and shift    setup +17.9 and +882.2 ps, hold +5.5 ps
Flat timing, revision B, func and shift    setup +17.9 and +882.7 ps, hold +5.5 ps
Clock tree (both revisions)                insertion 410.5 ps, skew 48.5 ps over 26,364
                                           flops and 35 memory clock pins
SLVT share (both revisions)                9.1 % of 139,441 cells
Scan shift (both revisions)                32 chains of 68 to 867 flops
Reset unknowns                             RTL and netlists of both revisions
S stage margin (revision A)                +612.9 ps at SS
Floorplan, spare and scan checks           every level
Spare count (revision B)                   floor 25 gates; FLOOR 1 flop and 9 gates
GDS XOR below V1                           gain 20 layers, top 22 layers, the same
Property proofs (both revisions)           the fourteen jobs of ``make proofs``, each
                                           proved, each twin failing
=========================================  ===============================================

The known misses, the sweep pattern check and the seed sweep are not part of the
release target; the first two passed in CI at the release commit, and the seed sweep
is recorded in Bench runs at further seeds. ``make proofs-open`` was not run whole;
its jobs' results are in Surviving mutants and their answers.

Not signed off
--------------

Revision B is not signed off. It fails at a release on a fault of the command's
frozen check and on its top's mutants (25 of 30 against 26), both in
``signoff/pending``, and its top on the gain's revision B run. Both revisions carry
the fault of review row 17, which the listed runs do not meet and which the sign-off
therefore does not see. The hand-off views and pictures were not rebuilt in this
release; the design is unchanged since release 1.0, whose views and pictures stand.
