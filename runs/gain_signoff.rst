Sign-off of the gain
====================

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
