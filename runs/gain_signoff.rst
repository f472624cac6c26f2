Sign-off of the gain and the lane
=================================

Run: ``signoff run signoff/gain.toml -j 10 --record`` in a clean checkout of commit
7cc9def, whose gain RTL, constraints, layout scripts and configuration equal those
of the RTL freeze, on the layout that ``make signoff`` built there. The checkout had
no copy of the locked limits beside it, so lock was not applicable in this run. It
passes in the project's own checkout and in CI.

::

    SIGNOFF PASS gain: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, goals, faults, record

Every check of the gain passed: DRC, LVS, routing, placement, grid, IR drop, power,
slack at SS and FF in both modes, clocks, electrical, equivalence, the RTL check,
gate-level simulation, bench, coverage and mutants. The run recorded the gain's
figures in runs/signoff.csv, which the later runs of the gain are held to.
The lane and the top have no recorded figures yet.

The lane
--------

Run: ``signoff run signoff/lane.toml -j 7 --record`` in the same clean checkout,
moved to commit 4fd1c03 (the lane's inputs unchanged, the bench with its added cases).

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lane:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lane (not signed off): 26 passed; failed: record

Every other check of the lane passed, mutants included. The only failure was the
open-item row for its unrecorded figures, which the run itself recorded. The row is
removed, and the lane's next whole run is expected to pass.
