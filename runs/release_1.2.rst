Release 1.2
===========

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of commit
5f18333 in a new build folder, with the locked limits beside it (``signoff lock``
passed first), started at 21:29 and ended at 00:29, in 2 hours 59 minutes. It built
the four revisions from synthesis to GDS, ran the sign-off of each of the nine
configurations with the release bars, two at a time, and then the project's own
checks of each revision. The make target exits with an error, because revisions B
and C fail on their pending rows, as at release 1.1, and revision D on its pending
rows and its own clock tree check.

Release 1.2 adds revision D, the full-mask stepping with revision C's function
(Revision D recovery, in runs/). Revisions A, B and C are built from the same files
as at release 1.1 and give the same verdicts and figures.

Order and parallelism
---------------------

The machine has 15 cores and 48 GB. Each sign-off runs at ``-j 8`` and two run side
by side (``SIGNOFF_JOBS`` 2), the partitions first, each top once the partitions whose
runs its levels check reads are done. Two tops side by side held about 25 GB. A third
sign-off was not added: the tops are most of the time, and three would have
oversubscribed the cores.

==============================  ==========  ==========  ========================================
Step                            Start       End         Beside it
==============================  ==========  ==========  ========================================
Synthesis to GDS, four          21:29       21:41       -
revisions, own sessions
gain, lane                      21:41       21:56       each other
gain_revb, gain_revd            21:56       22:13       each other
lane_revd                       22:12       22:29       gain_revd, then ellijay
ellijay                         22:13       23:02       lane_revd, then ellijay_revb
ellijay_revb                    22:29       23:15       ellijay, then ellijay_revc
ellijay_revc                    23:02       23:49       ellijay_revb, then ellijay_revd
ellijay_revd                    23:15       00:01       ellijay_revc
Own checks of A, B, C and D     00:01       00:29       nothing (one set after another)
==============================  ==========  ==========  ========================================

During the run, scratch layouts of revision D, a sign-off timing run of one of them
and revision D's hand-off views ran beside it at four threads in another build folder
(the top's pins and clock skew, in the revision D record). They read only the
release's routed DEF of revision A's top, for its pins, and wrote nothing into the
release's build.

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
ellijay_revc   SIGNOFF FAIL ellijay_revc (not signed off): 28 passed; failed: mutants, frozen,
               levels; not applicable: antenna, rebuilt, faults
gain_revd      SIGNOFF FAIL gain_revd (not signed off): 28 passed; failed: goals; not applicable:
               frozen, antenna, rebuilt, levels, faults
lane_revd      SIGNOFF FAIL lane_revd (not signed off): 28 passed; failed: goals; not applicable:
               frozen, antenna, rebuilt, levels, faults
ellijay_revd   SIGNOFF FAIL ellijay_revd (not signed off): 27 passed; failed: mutants, levels,
               goals; not applicable: frozen, antenna, rebuilt, faults
=============  ================================================================================

Revision A passes the release at every level in this one run. The release bars leave
nothing open, so every failure above is a row of ``signoff/pending``: the frozen
check of revisions B and C (a fault of the command, for which the GDS XOR below V1
stands in), the tops' levels checks, which follow revision B's gain and revision D's
partitions, the tops' mutants (25 of 30 with the five survivors of release 1.0.2), and
revision D's goal on the layout's own cells::

    fail physical_overhead_cells: 2177 (at most 2070)          (gain_revd)
    fail physical_overhead_cells: 2136 (at most 1890)          (lane_revd)
    fail physical_overhead_cells: 5817 (at most 4390)          (ellijay_revd)

Revision D's goal on the workload's power is met at every level.

Figures
-------

======================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Figure                  gain       lane       ellijay    gain B     top B      top C      gain D     lane D     top D
======================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Setup slack, SS         +32.7 ps   +38.2 ps   +29.8 ps   +32.7 ps   +29.8 ps   +29.8 ps   +43.6 ps   +59.7 ps   +37.3 ps
Hold slack, FF          +7.8 ps    +9.4 ps    +5.8 ps    +8.7 ps    +5.8 ps    +5.8 ps    +9.9 ps    +7.9 ps    +5.4 ps
Power, workload         29.08 mW   27.23 mW   161.58 mW  29.08 mW   161.59 mW  161.59 mW  28.96 mW   27.19 mW   161.45 mW
Placed cells            29,245     21,227     25,288     29,245     25,288     25,288     27,291     19,581     22,288
Mutants caught          27 and 16  26 and 16  26 and 20  27 and 16  25 and 20  25 and 20  27 and 16  26 and 16  25 and 20
Static drop             0.42%      0.63%      1.42%      0.42%      1.42%      1.42%      0.42%      0.64%      1.43%
======================  =========  =========  =========  =========  =========  =========  =========  =========  =========

Every level gives 15 subcarrier cycles and 55 cycles of block latency in its bench.
Revisions A, B and C have release 1.1's figures, and revision D those of its record
run at commit fd09f20, whose layouts this build repeats.

Own checks
----------

The own checks of revisions A, B and C passed on the release build, with release
1.1's figures: flat timing setup +17.9 ps and hold +5.5 ps in the functional mode
(+14.7 ps setup in revision C), clock tree 410.5 ps and 48.5 ps, SLVT 9.1% of 139,441
cells, scan shift through 32 chains, the reset runs, the S stage margin, the
floorplan, spare and scan checks, the spare count, the GDS XOR below V1, the property
proofs (14 for revisions A and B, 17 for revision C) and revision C's two equivalence
runs. Revision D's own checks passed but one::

    PASS flat timing: func mode, setup WNS 17.3 ps TNS 0.0 ps at SS, hold WNS 9.2 ps TNS 0.0 ps at FF
    FAIL clock tree: insertion 453.2 ps (limit 595), skew 108.9 ps (limit 100) over 26365 flop and 35 memory clock pins, nominal SS
    PASS SLVT share: SLVT 10.9% of 127903 cells over all levels (limit 35%)
    PASS scan shift: 32 chains of 68 to 867 flops, 64 bits each out after exactly the chain's length

with the reset runs, the floorplan, spare and scan checks on the tree stage's chains,
and revision C's proofs passing.

After the release
-----------------

A comparison of revision D's top with revision A's after the release found 382 of its
705 signal pins moved or on another layer (review row 26), so release 1.2's revision D
does not drop into the SoC in place of revision C. The top of revision D was laid out
again with revision A's pins and signed off alone (the top's pins and clock skew, in
the revision D record); revision D's partitions are the release's.

Not run
-------

CI was not run at the release commit; it passed at commit addb21c, which differs from
commit 5f18333 only in the README. The hand-off views were not built by the release
target; those of revision D were built afterwards (the revision D record).
