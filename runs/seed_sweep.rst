Bench runs at further seeds
===========================

Every listed bench run was repeated at 100 further seeds on the RTL of each revision,
outside CI. The listed runs use seeds 1 and 2, so the sweep takes seeds 3 to 102 of
every run, with the run's own seed taken out.

Stimulus change
---------------

Before this sweep, ``+test=carrier`` failed at seeds 5 and 9 with "no llrs found for S
of 001c0000" (and 001f0000). The reciprocal sweep drew 500 random LLR words for each
target S and kept the best whose S from the model lay in [target/2, target], so some
seeds found none. The sweep now takes its LLRs from a fixed family of 512 patterns at
full strength (three level choices over the eight axes) with the sign bits drawn for
each target, and still sends the pattern with the largest g whose S lies in range, with
NOISE making up the target, checked against the model as before. The
``sweep-patterns`` check (in ``make check``) runs the model over all 256 sign words and
all 47 targets and finds at least one pattern in range for each pair; with only the
first 64 patterns it fails (``test-sweep-patterns``, 4,352 pairs without a pattern).
So every seed reaches every target.

Run
---

::

    make seed-sweep SEED_JOBS=6        # seeds 3 to 102 (SEEDS_FIRST, SEEDS_LAST)

The bench is built once for each revision through the simulator's Verilator interface,
with the sign-off's options, and each run passes when it exits 0 within 120 s with
BENCH PASS as its last line.

=========================  ==================  ======  ======  ======
Commit                     Revision            Runs    Passed  Failed
=========================  ==================  ======  ======  ======
49c02f3                    A (10 runs)         1,000   1,000   0
49c02f3                    B (11 runs)         1,100   1,100   0
8da03f6                    A (10 runs)         1,000   1,000   0
8da03f6                    B (11 runs)         1,100   1,100   0
=========================  ==================  ======  ======  ======

Commit 8da03f6 is the bench of release 1.0.2, whose ``overrun`` run adds a stall at the
highest rates cut once by a clear and once by a core reset. At commit 49c02f3 revision
A took 15 minutes of wall time at six runs side by side and revision B about 20; at
8da03f6 both took 37 minutes together, with the release run beside them. No listed run
failed at any seed, so the sweep found no bench or design fault. The seeds of the
listed runs were not changed. The ``clear_race`` run, which is not listed and fails on
a fault of the design (Clear races at the ports), is not part of the sweep.

Revision C
----------

Revision C lists twelve runs, revision B's with ``+revision=C``, where the second
back-pressure seed also carries the ``clear_race`` sweeps and cases
(``+test=backpressure,clear_race``). The sweep took seeds 3 to 102 of each:

::

    make seed-sweep-c SEED_JOBS=5

=========================  ==================  ======  ======  ======
Commit                     Revision            Runs    Passed  Failed
=========================  ==================  ======  ======  ======
40d184b                    C (12 runs)         1,200   1,200   0
=========================  ==================  ======  ======  ======

The sweep took 41 minutes of wall time at five runs side by side. The run with the
clear races takes about 325 us of simulated time and under a minute in this build, so
it stays well inside the 120 s limit of a run. No run failed at any seed. Commit
40d184b does not yet sweep an ``llr_first`` without a counted ``smp_first`` at the
clear (``cut_uncounted``, added in e2bcf0b), which was run at seed 1 only.

The mended RTL
--------------

The listed runs of the mended RTL (the tests of the seven faults among them, packed as
one run) were swept at seeds 3 to 102 on each revision, at the bench and RTL of commit
c76f2df, with the release run and layout trials beside it:

::

    make seed-sweep SEED_JOBS=3

=========================  ==================  ======  ======  ======
Commit                     Revision            Runs    Passed  Failed
=========================  ==================  ======  ======  ======
c76f2df                    A (11 runs)         1,100   1,100   0
c76f2df                    B (11 runs)         1,100   1,100   0
c76f2df                    D (12 runs)         1,200   1,200   0
=========================  ==================  ======  ======  ======

The three took 93 minutes of wall time at three runs side by side. No run failed at
any seed.
