Release 1.0.1
=============

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit
bf451e3, with the locked limits beside it, in 2 hours 1 minute (other work ran
beside it). It rebuilt both
revisions from synthesis to GDS, ran the sign-off of each level with the release
bars, partitions first, and then the project's own checks of each revision, the
property proofs among them. The figures were compared with ``runs/signoff.csv`` as
recorded before the run, and none had to be recorded again.

Release 1.0.1 differs from release 1.0 in its bench and its proofs only: the
``core_reset`` run's reads across two close core resets, seven property proofs of
the RTL (``make proofs``), and the interface manual's clk-side timing of a register
access. Three more proofs were added after the release commit (commit 97d9cb9) and
pass in CI, not in this run. The design and the draw are those of release 1.0 (Surviving mutants and
their answers).

A first attempt at commit 4bee193, with a checker bound into the
partitions, failed the gain's ``design`` check (``bench/inside``: the bench reached
inside the design) and was stopped; the checker was taken out at commit bf451e3.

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

The top's levels check fails because the gain's revision B run failed on its frozen
row. Revision B's top passed ``record`` this time, with the figures recorded after
release 1.0.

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
======================  ===========  ===========  ===========  ===========  ============

Every figure equals release 1.0's but the top's control mutants, where the register
port's access in reset is now caught (20 of 20, from 19).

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
Property proofs (both revisions)           the seven jobs of the release commit, each
                                           proved, each twin failing
=========================================  ===============================================

Not signed off
--------------

Revision B is not signed off. It fails at a release on a fault of the command's
frozen check and on its top's mutants (25 of 30 against 26), both in
``signoff/pending``, and its top on the gain's revision B run. The hand-off views and
pictures were not rebuilt in this release; the design is unchanged since release
1.0, whose views and pictures stand.
