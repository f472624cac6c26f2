Release 1.2.1
=============

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of commit
f1bdffe in a new build folder, with the locked limits beside it (``signoff lock``
passed first), started at 04:24 and ended at 06:43, in 2 hours 19 minutes. It built
the four revisions from synthesis to GDS, ran the sign-off of each of the nine
configurations with the release bars, two at a time, and then the project's own
checks of each revision. The make target exits with an error, because revisions B, C
and D fail on their pending rows.

Release 1.2.1 carries revision D with its two fixes after release 1.2: the top's
signal pins taken from revision A's routed top (review row 26) and the gain's floor
port, which leaves its four spare boundary pins free (review row 27), with the top's
sample and LLR inputs held 5 ps earlier in the layout (Revision D recovery, in runs/).
Revisions A, B and C are built from the same files as at release 1.2, apart from the
make files' choice of each level's constraints, which names the same files for them.

Order and parallelism
---------------------

As at release 1.2, each sign-off runs at ``-j 8`` and two run side by side, the
partitions first. Beside the run, revision D's hand-off views were built again at one
thread in another build folder (the revision D record), and one equivalence run of
revision D's RTL was tried there at two threads and stopped on its first error
(review row 29). Neither wrote into the release's build.

==============================  ==========  ==========  ========================================
Step                            Start       End         Beside it
==============================  ==========  ==========  ========================================
Synthesis to GDS, four          04:24       04:33       -
revisions, own sessions
gain, lane                      04:33       04:45       each other
gain_revb, gain_revd            04:45       04:58       each other
lane_revd                       04:57       05:08       gain_revd, then ellijay
ellijay                         04:58       05:36       lane_revd, then ellijay_revb
ellijay_revb                    05:08       05:47       ellijay, then ellijay_revc
ellijay_revc                    05:36       06:13       ellijay_revb, then ellijay_revd
ellijay_revd                    05:47       06:23       ellijay_revc
Own checks of A, B, C and D     06:23       06:43       nothing (one set after another)
==============================  ==========  ==========  ========================================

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

Revision A passes the release at every level in this one run. Every failure above is
a row of ``signoff/pending``, as at release 1.2: the frozen check of revisions B and
C (a fault of the command, for which the GDS XOR below V1 stands in), the tops' levels
checks, which follow revision B's gain and revision D's partitions, the tops' mutants
(25 of 30 with the five survivors of release 1.0.2), and revision D's goal on the
layout's own cells::

    fail physical_overhead_cells: 2234 (at most 2070)          (gain_revd)
    fail physical_overhead_cells: 2136 (at most 1890)          (lane_revd)
    fail physical_overhead_cells: 5532 (at most 4390)          (ellijay_revd)

Revision D's goal on the workload's power is met at every level, and its top no longer
fails an own check.

Figures
-------

======================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Figure                  gain       lane       ellijay    gain B     top B      top C      gain D     lane D     top D
======================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Setup slack, SS         +32.7 ps   +38.2 ps   +29.8 ps   +32.7 ps   +29.8 ps   +29.8 ps   +46.2 ps   +59.7 ps   +30.8 ps
Hold slack, FF          +7.8 ps    +9.4 ps    +5.8 ps    +8.7 ps    +5.8 ps    +5.8 ps    +9.7 ps    +7.9 ps    +7.4 ps
Power, workload         29.08 mW   27.23 mW   161.58 mW  29.08 mW   161.59 mW  161.59 mW  28.90 mW   27.19 mW   161.30 mW
Placed cells            29,245     21,227     25,288     29,245     25,288     25,288     27,079     19,581     21,972
Mutants caught          27 and 16  26 and 16  26 and 20  27 and 16  25 and 20  25 and 20  27 and 16  26 and 16  25 and 20
Static drop             0.42%      0.63%      1.42%      0.42%      1.42%      1.42%      0.42%      0.64%      1.42%
======================  =========  =========  =========  =========  =========  =========  =========  =========  =========

Every level gives 15 subcarrier cycles and 55 cycles of block latency in its bench.
Revisions A, B and C have release 1.2's figures. Revision D's routed DEF files of the
gain, the lane and the top are the same, byte for byte, as those of its sign-off
outside the release at commit 9f5b3d9, and so are its figures.

Own checks
----------

The own checks of revisions A, B and C passed with release 1.2's figures: flat timing
setup +17.9 ps and hold +5.5 ps in the functional mode (+14.7 ps setup in revision
C), clock tree 410.5 ps and 48.5 ps, SLVT 9.1% of 139,441 cells, scan shift through 32
chains, the reset runs, the S stage margin, the floorplan, spare and scan checks, the
spare count, the GDS XOR below V1, the property proofs and revision C's two
equivalence runs. Every own check of revision D passed::

    PASS flat timing: func mode, setup WNS 12.0 ps TNS 0.0 ps at SS, hold WNS 3.2 ps TNS 0.0 ps at FF
    PASS clock tree: insertion 410.3 ps (limit 595), skew 96.3 ps (limit 100) over 26365 flop and 35 memory clock pins, nominal SS
    PASS SLVT share: SLVT 11.3% of 127375 cells over all levels (limit 35%)
    PASS scan shift: 32 chains of 68 to 867 flops, 64 bits each out after exactly the chain's length
    PASS pins of ellijay_revd: 705 signal pins as in the reference, layer, shape and place
    PASS spare-pins gain_revd: spare_in[1:0] reach no cell and spare_out[1:0] are tied low
    PASS spare-pins lane_revd: spare_in[1:0] reach no cell and spare_out[1:0] are tied low

with the reset runs, the floorplan, spare and scan checks on the tree stage's chains,
and revision C's 17 proofs on revision D's RTL.

Not run
-------

CI was not run at the release commit; it passed at commit 9f3d310 in 22 min 54 s,
and the commits up to f1bdffe change only the plan and the review table. The hand-off
views were not built by the release target; those of revision D were built from the
same layouts at commit f1bdffe in the other build folder (the revision D record).
