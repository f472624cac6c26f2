First whole sign-off of every level
===================================

Run: ``make signoff THREADS=6`` from a clean checkout of commit 680a4b3, which
built every level from synthesis to GDS in four minutes, then ran the sign-off of
the gain, the lane and the top, one at a time, in 60 minutes. The top's DRC alone
took 37 minutes. The decks of the top were run again after the fix below.

=======  =======  ============================================  =====================================
Level    Verdict  Failed checks                                 Figures
=======  =======  ============================================  =====================================
gain     FAIL     record                                        setup +36.1 ps, hold +9.9 ps, IR 0.42%,
                                                                latency 193 ps, skew 24 ps, 29,062
                                                                cells, 0 router violations, 29.0 mW
lane     FAIL     mutants (80%, 24 of 30), record               setup +38.2 ps, hold +9.4 ps, IR 0.63%,
                                                                latency 185 ps, skew 16 ps, 21,227
                                                                cells, 0 router violations, 27.2 mW
ellijay  FAIL     mutants, structure, routing, IR, DRC, LVS,    setup +19.4 ps, hold +7.7 ps, 37,032
                  levels, record                                cells, 111,357 on all levels, 162 mW
=======  =======  ============================================  =====================================

Lines from the reports::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gain: run once with --record, and commit it
    SIGNOFF FAIL gain (not signed off): 26 passed; failed: record
    FAIL  mutants      1 of 2 items passed, 718 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    FAIL  routing      4 of 18 items passed, 497 s
            fail rules/Metal_Spacing/M4: 68 in build/signoff/ellijay/routing/violations.txt:
                 VDD and _05852_ at 186.853 140.244 um
    FAIL  ir           0 of 2 items passed, 652 s
            fail drop/VDD: 2.0694 % (at most 2), 14.5 mV at u_buffer.g_bank[1].u_bank.u_macro
            fail drop/VSS: 2.0887 % (at most 2), 14.6 mV at u_buffer.g_bank[2].u_bank.u_macro
    FAIL  lvs          1 of 3 items passed, 451 s
            fail gds/cells: 4 cells differ between the GDS and the database:
                 u_lane2 (lane) is not at its place in the GDS

Causes and what followed:

* record: no figures had been recorded. They are recorded from the first run in
  which every level is otherwise clean.
* lane mutants: six survivors in the lanes' beat queue and load ordering and one
  in the reciprocal. The bench now reopens a block number still in flight after cuts
  in blocks 0 and 1, staggers block starts over the lanes' beat queues, places S at
  the powers of two and the seed intervals' ends, and drives an innovation to just
  under its 18-bit limit. The mutant check then passes at all three levels.
* top mutants: with no mutant on, the workload failed on the RTL as the mutant
  check's reader takes it, because it read the variable part-selects of the beat
  register wrongly and every beat carried layer 0 alone. The selects are now
  cases (commit 3f0f5e5).
* top structure: the upper byte of ``reg_wdata`` is unread, since no register field
  lies above bit 23. It is listed as allowed with that reason.
* top DRC and LVS: the GDS stream lost the partitions' LEF paths, so the mirrored
  lanes stood 60.7 um west and overlapped. With the LEFs found, the decks leave 6
  DRC markers and 11 shorts, all at the router violations.
* top routing: 160 violations, 150 of them at the pin face of the middle regfile
  of the regrouping buffer, where its M4 pins meet its own M4 supply stripes
  (Routing the top). Open.
* top IR drop: 2.07% and 2.09% against the top's share of 2.0%, worst at the
  regfiles in the deep part of the strip, where each VSS bump reaches a single M9
  strap. Open.
