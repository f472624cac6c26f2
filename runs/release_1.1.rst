Release 1.1
===========

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit
f084f60, with the locked limits beside it, started at 11:01 with nothing else on the
machine, in 3 hours 27 minutes. It rebuilt the three revisions from synthesis to GDS in 11 minutes, ran the
sign-off of each level with the release bars, two levels at a time, and then the
project's own checks of each revision. The make target exits with an error because
revisions B and C fail on their pending rows, as revision B did at release 1.0.2.

Release 1.1 adds revision C: the fix of the clear races of review row 17 as a
metal-only change of revision B's top (Revision C on the routed revision B, in runs/).
Revisions A and B are built from the same files as at release 1.0.2 and give the same
verdicts and figures.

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
=============  ================================================================================

Revision A passes the release at every level in this one run. Revisions B and C fail
only on rows of ``signoff/pending``:

::

    fail layer/M1: 78 changes: _02948_ (VIA12 new at 65.583 165.429), ...       (ellijay_revc)
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Revision C's equiv check, against its reference netlist, its rtl check against the
patched RTL, its bench and gate-level runs (with ``clear_race`` among the listed runs),
DRC, LVS, timing and record all passed. Its five surviving mutants are revision B's.

Figures
-------

======================  ===========  ===========  ===========  ===========  ============  ============
Figure                  gain         lane         ellijay      gain_revb    ellijay_revb  ellijay_revc
======================  ===========  ===========  ===========  ===========  ============  ============
Setup slack, SS         +32.7 ps     +38.2 ps     +29.8 ps     +32.7 ps     +29.8 ps      +29.8 ps
Hold slack, FF          +7.8 ps      +9.4 ps      +5.8 ps      +8.7 ps      +5.8 ps       +5.8 ps
Power, workload         29.1 mW      27.2 mW      161.6 mW     29.1 mW      161.6 mW      161.6 mW
Mutants caught          27 and 16    26 and 16    26 and 20    27 and 16    25 and 20     25 and 20
Subcarrier cycles       15           15           15           15           15            15
Block latency           55 cycles    55 cycles    55 cycles    55 cycles    55 cycles     55 cycles
======================  ===========  ===========  ===========  ===========  ============  ============

The ECO of revision C on the release build gave the same gates, the same 26 nets and
the same path slacks as in its record.

Own checks
----------

The own checks of revisions A and B passed on the release build (flat timing setup
+17.9 ps and hold +5.5 ps, clock tree 410.5 ps and 48.5 ps, SLVT 9.1 % of 139,441
cells, scan shift through 32 chains, the reset runs, spare count, the GDS XOR and the
proofs). Revision C's own checks passed too: flat timing setup +14.7 ps (the new
drain decision's path, against +17.9 ps for revisions A and B) and hold +5.5 ps in the
functional mode, +882.7 ps in shift, the clock tree, SLVT share, scan shift through the
32 chains, the netlist reset run, the spare count (clear 11 gates and 0 flops), the GDS
XOR against revisions A and B (22 layers each), the 17 proofs of ``make proofs-revc``
with their twins, and both equivalence runs of its reference.

Not run
-------

CI was not run at the release commit. It passed at commit 6806219 (which differs only
in revision C's recorded figures and records) from a clean clone with an empty HOME in
32 minutes 53 seconds, beside a whole sign-off of revision C, so that figure is not
CI's time on a quiet machine and CI's time against its 20-minute aim is open. The
hand-off views of revision C (``make handoff REVISION=C``) were not built in this
run. They were built after the release, on layouts the same as this run's (Hand-off
views of revision C, in runs/).
