Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each case below was worked step by step through the plan, and each one that
held was fixed in the Ellijay-CE specification, except row 14, which the
constraints already handle. Rows 1 to 10 come from the first review. Rows 11 to 15
are a second set of cases, settled as the specification now stands. Row 16 comes
from the mutants that the release 1.0 bench left alive. Row 17 comes from a property
proof of the top's control made while answering the remaining mutants, and is the
only row whose fault stands in the frozen RTL.

Rows 18 to 21 come from a review of the planned change for revision C, made before
its RTL patch was written. The reviewer wrote none of the patch and had only the
specification's clear and issue sections, the interface manual's clear rows and the
planned change. Row 18 was fixed in the change itself, row 19 is not a fault, and
rows 20 and 21 are stated in the interface manual (Ellijay-CE interface, Clear).
Sections named in the fix column are those of the Ellijay-CE specification unless
another document is named.

Rows 22 to 25 come from a review of revision D's clock and scan changes, made on
its routed databases and sign-off runs before the gain and the top took their
final tree settings (leaves of at most 28 sinks), so their arrival figures are
those of that build. Row 24 was fixed; rows 22, 23 and 25 stay open for revision D.
Row 26 was found after release 1.2, by comparing revision D's top with revision A's,
and was fixed. Row 27 was found after release 1.2 against the requirements' spare
rules. Rows 28 and 29 come from a case review of its fix, a gain port of its own for
the floor's engage pulse, made on the patched RTL of revision D after its first
layout and before its sign-off; the reviewer wrote none of the change. The review's
other cases (the FLOOR bit's cycle and its clear race, reset and scan, the top's pins
and the spare rules) held, and two of its findings, a design file that still named
revision A's gain constraints and integration notes that had revision B's
``spare_out[0]`` driven by a spare flop, were corrected.

The last column says what was run and at which commit, and for rows 18 to 21 the
test that covers the row. Bench runs carry their names in the top-level testbench.
Revision B's runs are those of its own sign-off configurations and checks.

.. list-table::
   :header-rows: 1
   :widths: 3 37 7 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - At N = 6 the 120 products take 20 cycles to issue and the multipliers idle
       while S is summed and inverted, so a lone block's loop takes at least 23
       cycles. Every cycle above the carrier's 22 adds 12 cycles of latency, which
       reached about 68 against the limit of 64.
     - High
     - A lone block's loop must close within 20 cycles, and N is chosen only among
       the values that meet it. The schedule closes it in 18 cycles at N = 8 (24 at
       N = 6), and the RTL implements N = 8 only (Gain engine schedule).
     - Passes at commit 9c11d6e: ``carrier`` (block_latency_cycles 55, at most 64) and ``workload``
       (subcarrier_cycles).
   * - 2
     - With 128 accepted LLRs waiting in the regrouping buffer and samples still
       arriving, sample j + 128 overwrote sample j before the lanes read it, and
       every later subcarrier was paired with the wrong sample. Holding row_ready
       low for 2,900 cycles did the same, with no tag to show it.
     - High
     - The detector keeps samples at most 64 subcarriers ahead of the LLRs, and
       llr_ready falls while 48 accepted subcarriers wait. A subcarrier whose sample
       is more than 112 older than the newest is dropped and counted (OVERRUN,
       DROP_COUNT) (Issue rules).
     - Passes at commit 9c11d6e: ``overrun`` (row_ready low for 3,000 cycles while samples arrive,
       drops and OVERRUN against the model) and ``workload`` at one sample every
       15 cycles.
   * - 3
     - After a 32-cycle core reset the first sample counted was s + 42 and the first
       LLR s + 1, so every later pair was 41 subcarriers apart. A top that left
       reset two edges before the partitions also counted one sample that the lanes
       missed.
     - High
     - Samples are numbered from the first smp_first and LLRs are discarded until an
       llr_first. Each llr_first is checked against its symbol's smp_first (MISMATCH,
       then realignment). The reset reaches every level through three register
       stages, and all levels leave reset on the same edge (Sequence numbers and
       stream alignment, Resets).
     - Passes at commit 9c11d6e: ``core_reset`` (rst_n alone in mid-traffic) and ``misalign`` (a
       displaced llr_first), both against the model after realignment.
   * - 4
     - A clock gate whose enable cleared in the first reset cycle gave its flops no
       edge. They kept their power-up state, and row_valid could read 1 (X in
       four-state simulation) in the first cycle after release.
     - High
     - Clock gates are enabled while their domain is in reset, and the minimum
       length of rst_n (8 cycles) counts the gate's latch and two edges (Resets).
     - Passes: the four-state reset simulation on the RTL and the synthesized
       netlists (no control output unknown after
       reset) and ``min_resets`` (each reset at its minimum length from a random
       start state).
   * - 5
     - The first block after reset read covariance and mean words never written since
       power-up. An X, or a covariance that is not positive definite, passed through
       S, the reciprocal and K and was written back, and the block never recovered.
     - High
     - After every core reset and every clear the gain writes the initial covariance
       and the lanes write zero means into all 128 words (130 cycles). llr_ready
       stays low until both have finished (Initialization and clear).
     - Passes: the four-state reset simulation, and ``core_reset``, which checks
       that llr_ready stays low until the sweep ends and that the first block's rows
       match the model.
   * - 6
     - With two-input spares the six-bit zero test, the buffered select of about 14
       bits and the replacement took four or five levels, 160 to 190 ps against
       60 ps kept. Spare clusters at one per 1,250 um2 could not supply 15 gates
       near the S register. A signed S rounded below zero escaped the floor, and an
       engage signal without a valid qualifier set the status bit while the engine
       idled.
     - High
     - The stage from the S register to the reciprocal keeps 200 ps of setup slack
       at SS in revision A. S is unsigned, saturated at zero and 24 bits wide. A
       dedicated group of 25 spare gates stands within 10 um of the S register, and
       engagement is qualified by the S-valid flop (Revision B).
     - Partly run: the S-to-reciprocal stage kept 647 ps of slack at placement
       and the floorplan check places the group within 10 um of the S register.
       Revision B on RTL passes at commit 80b57eb at both levels: ``floor``
       (S under 2^18 sets FLOOR and changes K and the rows against the model, S of
       2^18 leaves it clear, and a small S held in the idle S register leaves it
       clear) and the other eleven runs with ``+revision=B``. The routed revision
       A gain keeps +612.9 ps on that stage at SS (S stage margin, in runs). At
       release 1.0 (commit 3da87e7) the spare-count check found the floor's 25 gates
       in revision B's layout, and the sign-off's equiv check proved every register
       of the routed revision B gain against the patched reference (Revision B, in
       runs).
   * - 7
     - M7 runs north to south and the partitions own M2 to M6, so the top's east-west
       wires run in the north strip. A strip 12 um tall gave about 425 usable tracks
       against about 530 wires at the cut beside the top region.
     - High
     - The strip is 25 um tall (40 um above the gain). Each side carries one
       broadcast bus tapped by both of its lanes and one row bus merged inside the
       strip, about 400 wires at the cut.
     - Run: no overflow at the end of the top's global route with the 32.4 um
       strip (The top's north strip and its congestion, in runs). The 189 detailed
       routing violations at the regfiles fell to none once the regfiles were
       rearranged (Top regfiles, in runs), and the top's routing, DRC and LVS are
       clean at release 1.0 (commit 3da87e7).
   * - 8
     - With row_ready low for 16 cycles, the rows of block n + 1 reached the row
       register while the eight rows of block n were still held, and overwrote them.
     - Medium
     - Rows pass through a 16-entry row FIFO. A block's last subcarrier is issued
       only when eight places are free after those reserved for rows in flight
       (Issue rules).
     - Passes at commit 9c11d6e: ``backpressure`` (random stretches of row_ready low, every row
       against the model).
   * - 9
     - At five lane multipliers the last update of 32 products took 9 cycles and the
       prediction another 6, not 4 and 3, which left 5 or 6 cycles of latency
       margin.
     - Medium
     - Each lane forms alpha h and alpha e while the gain engine runs, so the
       predicted means need one pass of 32 products, 8 cycles at M = 6. The budget
       is 53 cycles against 64 (Latency).
     - Passes at commit 9c11d6e: ``carrier`` (block_latency_cycles 55).
   * - 10
     - The reg_clk domain holds about 79 flops. Balancing every chain within 10% of
       that one allowed about 87 flops a chain, which needed 69 chains and 138 scan
       pins.
     - Medium
     - Only the clk chains are balanced within 10% of each other, and the reg_clk
       domain has its own chain, 32 chains in all (Test).
     - Passes: the floorplan and scan check (clk chains of 803 to 867 flops) and
       the scan shift simulation through all 32 chains.
   * - 11
     - A core reset ended with samples at subcarrier 40 of symbol n + 1 and LLRs at
       subcarrier 1,270 of symbol n, a legal lead of 42. The llr_first of n + 1 and
       the smp_first of n + 2 both took number 0. The LLRs of n + 1 were issued
       before any sample was counted, the lanes read stale words, and the means of
       all 106 blocks were corrupted before MISMATCH showed at n + 2.
     - High
     - Fixed. An llr_first with no counted smp_first leaves the stream out of
       alignment, and the LLRs of its symbol are discarded. A subcarrier is issued
       only once its sample has arrived (Sequence numbers and stream alignment,
       Issue rules).
     - Passes at commit 9c11d6e: ``core_reset`` with a reset that ends inside a symbol, and
       ``misalign``.
   * - 12
     - With row_ready low, two blocks filled the 16-entry row FIFO and a third
       block's last subcarrier waited. Samples kept arriving, and within 128 of them
       (about 2,900 cycles) its sample was overwritten. Dropped with no update, it
       left the block unpredicted, its eight rows never sent, eleven updates lost
       and eight FIFO places reserved for good.
     - High
     - Fixed. A dropped subcarrier passes through the gain and the lanes with zero
       gain and its covariance unchanged. A dropped last subcarrier therefore still
       predicts, writes back and returns its eight rows (Gain engine, Lanes).
     - Passes at commit 9c11d6e: ``overrun`` and ``backpressure``.
   * - 13
     - A clear written after six of block 7's twelve LLRs had been accepted either
       hung the tracker, because draining needed six more LLRs while llr_ready was
       held low, or let block 7's working state be written back over the sweep. If
       the gain and the lanes chose differently, a block kept a converged covariance
       with zero means and reacquired the channel very slowly.
     - High
     - Fixed. On a clear the top accepts LLRs to the end of the open block and then
       holds llr_ready low. Every accepted subcarrier is issued and every block
       written back before the gain and the lanes sweep together (Initialization and
       clear).
     - Passes at commit 9c11d6e: ``regmap`` with a clear written in the middle of a block during
       traffic.
   * - 14
     - The FFT and the detector are balanced to the same root with about 560 ps of
       insertion. Port delays set against the ideal clk edge on a propagated tree
       would give an LLR path 1,250 + 560 - 625 - 30 = 1,155 ps inside the block
       where 595 ps is real. A 900 ps path from llr_valid or row_ready would pass
       with 255 ps of slack and fail in silicon by about 305 ps.
     - High
     - None needed. The constraints count port delays from the mean clock arrival
       at the registers (the sign-off's at_mean_arrival method), so an input is
       judged against the real flop edge and has 1,250 - 625 - 30 = 595 ps inside
       the block.
     - Run at commit 680a4b3, where the top passed its sdc, constrained and
       clocks checks: sign-off timing of the top, which checks port budgets and skew at
       the port registers.
   * - 15
     - A fixed floor must force the 18 low bits of S. The zero test of six bits with
       the valid flag needs six two-input gates and the select one buffer, which
       leaves 18 gates, one a bit. A bit available only in the polarity its logic
       uses needs two inverting spares to force, 43 gates against 25.
     - High
     - Fixed. In revision A each low bit of S reaches the reciprocal through a kept
       inverter, which revision B replaces by one spare NOR2 with the engage signal
       as its second input. The group is 22 NOR2, two NAND2 and one BUF (Revision B).
     - Partly run: the floorplan check holds the group's mix and distance, and the
       S-to-reciprocal stage kept 647 ps of slack. The RTL patch passes the revision
       B bench and coverage at commit 80b57eb at both levels, and the gain's mutants,
       where a mutant that sticks one forced bit of S is caught. The routed revision
       B gain is proved register by register against the patched reference at
       release 1.0 (commit 3da87e7), with no cell added.
   * - 16
     - A register read cut by two core resets one cycle apart could return a value
       read inside the second reset, and the interface manual gave no clk-side
       timing that rules it out, so a bench could not tell a design that performs an
       access in reset from one that performs it in the single cycle between.
     - Medium
     - The clk side takes a request in one cycle outside reset and performs it in
       the next, and the interface manual gives the outcome of a read across two
       close resets (Register file and register port).
     - Passes at commit bf451e3: ``core_reset`` with 27 reads across two resets one
       cycle apart. It catches the top's mutant that performs an access in reset;
       the other mutants that the release 1.0 bench left alive, with their proofs
       and the ones still open, are in Surviving mutants and their answers, in runs.
   * - 17
     - The clear control decides that the input side is drained from the block count,
       the LLR register and the quiet count. None of these shows an LLR accepted in
       the cycle of the decision or a subcarrier standing in the launch register, so
       either one reaches the gain 10 to 13 cycles after the clear pulse, while its
       sweep runs. At the ports, an LLR that opens a block in the last cycle before
       ``llr_ready`` falls leaves that block's other eleven LLRs until after the
       sweep, so its rows come from the cleared state, and a block whose last
       subcarrier waits for row credit is written back over the sweep, so its next
       visit starts from its state before the clear.
     - High
     - Open. The specification already requires both outcomes (Initialization and
       clear, Issue rules). The RTL is frozen, so the fault stands in revision A and
       revision B, and the fix belongs to the next stepping. Revision C carries the
       fix (Revision C), and the fault stays open in revisions A and B.
     - Fails on both revisions at seed 1 and seeds 2 to 6: ``clear_race`` with
       ``+sweep=first`` and ``+sweep=plain`` at offset -1, and ``+sweep=credit`` at
       offsets -10 to 300 (51 of 57). The three failing runs are kept as cases in
       tests/cases and run by ``make known-misses``, which passes only while each
       still fails with its expected message. The listed runs do not meet the race.
       The proof is beat_ready (Surviving mutants and their answers, in runs), the
       runs are in Clear races at the ports, in runs.
   * - 18
     - In the planned change an LLR taken during the drain with no block open kept
       ``llr_ready`` high in the next cycle, whatever the LLR. LLRs discarded back to
       back, from a stream out of alignment or a symbol whose start was not counted,
       would therefore keep ``llr_ready`` high and hold the clear off for as long as
       they came.
     - High
     - Fixed in the change before the patch was written. Such an LLR keeps
       ``llr_ready`` high only if it carries ``llr_first`` or comes at a block
       boundary of the stream aligned once the LLR register's LLR is placed. No gate
       was added (Revision C).
     - ``clear_race`` on revision C, its case with a stream out of alignment sent
       back to back across a clear.
   * - 19
     - The review took the drain's quiet count to start at the partition pins. The
       cycles between the launch register and the pins would then go unseen, so row
       credit arriving two or three cycles before the decision would let the sweep
       start ahead of the beat.
     - Not a fault
     - No change. The quiet count restarts on the launch register itself and on
       every beat stage, so with the launch register in the decision no cycle is
       unseen.
     - ``clear_race`` on revision C, whose credit sweep releases ``row_ready`` at
       every offset from -16 to 16 cycles around the clear, and the proof
       beat_ready on revision C (no beat reaches a partition that is not ready).
   * - 20
     - An ``llr_first`` in place of a block's twelfth LLR, whose symbol start was not
       counted, keeps ``llr_ready`` high for one cycle after the block has ended.
       One more LLR is taken and discarded, as after a cut at positions 1 to 10.
     - Low
     - The interface manual gives it as the outcome (Ellijay-CE interface, Clear). An
       exact fix costs more gates than the budget allows.
     - ``clear_race`` on revision C, its case of an ``llr_first`` in the twelfth
       place.
   * - 21
     - Symbols shorter than twelve LLRs, each with its own pending start, open block
       0 again and again and hold the drain off while they come. This predates
       revision C, and such a stream lies outside the interface manual, where every
       symbol has 1,272 LLRs.
     - Low
     - Noted in the interface manual (Ellijay-CE interface, Clear).
     - None.
   * - 22
     - Every memory's clock buffer hangs one tree level above its flops' leaves,
       where the specification balances memory clock pins with the flops (Clocking).
       At nominal SS the lanes' memories arrive 18 to 39 ps before their lane's mean
       flop arrival, and lane3's are the earliest clock pins of the block (348.5 ps, its
       earliest flop 371.8 ps). The flat skew over flops and memories is 97.2 ps
       against the limit of 100 ps, where revision A has 48.5 ps and revision D's
       flops alone span 74.0 ps. The lead is in no budget, and a tree frozen for
       later metal changes cannot win it back.
     - Medium
     - The specification gives the memories' lead and its share of the 100 ps, and
       the record gives the flat skew before and after. The top brings lane3's clock
       pin in line with the other lanes', whose flops arrive 19 to 29 ps later at SS
       (22 to 26 ps in revision A). A level whose memories still do not fit keeps
       revision A's tap and pads its memory inputs for hold.
     - The own clock tree check passes at 97.2 ps (insertion 445.8 ps) over 26,365
       flop and 35 memory clock pins. It failed at 108.9 ps on release 1.2's
       revision D, and passes at 90.9 ps (insertion 440.3 ps) on the top laid out
       with revision A's pins (row 26), lane 3's memories still earliest, and at
       96.3 ps (insertion 410.3 ps) over the gain with its floor port (row 27,
       commit 9f5b3d9). Padding
       the partitions' clock pins at the tree stage was tried and taken back: the
       routed tree moved the pins up to 25 ps from the tree stage's estimates
       (Revision D recovery, in runs). Missing: the check reporting the flops'
       span and the memories' lead apart, failing on a lead over its budget, with
       a failing case in tests/cases.
   * - 23
     - The memory buffers join nets after the tree is built and balanced, and nothing
       balances it again. At the top, bank 1's BUFx16f (1.6 to 2.3 fF of pin) hangs
       on the net of a BUFx4 (``clkbuf_8_15_0_clk``) that the builder sized for two
       tree buffers, and the flops beneath it (``u_llr_input.held_data``,
       ``k_value``) are the latest clock pins of the block at 445.8 ps. In the gain,
       memories 2 and 4 share one net with a single tree buffer, 67.7 um apart on
       opposite edges, and memories 0 and 3 another, 43.5 um apart.
     - Medium
     - Once the memory buffers are connected, the tree stage times the tree again
       and sizes up each driver whose delay grew by more than 2 ps. Each memory
       takes its tap from the nearest buffer one level above, so that two memories
       share a net only where they stand together.
     - Trial: with the 28 memory buffers' inputs taken off in the flat timer (their
       wires left in place), the top's latest flop arrives at 433.5 ps, the gain's
       at 415.7 ps instead of 424.1 ps, and the flops span 61.7 ps instead of
       74.0 ps. Missing: a tree stage report of each such driver's delay before
       and after the memory buffers.
   * - 24
     - The floorplan and scan check reads each level's placed DEF, so in revision D
       it checks the chains stitched before the tree, which the tree stage cuts
       loose and stitches again. The record cites it for revision D's chains. The
       final chains are seen only by the scan shift simulation, which counts every
       scan flop and shifts through each chain but holds no rule on the 10% balance
       of the clk chains.
     - Low
     - Fixed. ``make own-checks-revd`` runs the floorplan and scan check on the tree
       stage's DEF (``CHECK_LAYOUT_STAGE=4_cts``), after the second stitch.
     - The check on each level's tree stage DEF: 867, 842 to 843, and 831 and 68
       flops a chain, every scan flop on a chain. The scan shift simulation passes
       through all 32 chains on the final netlists.
   * - 25
     - Synthesis drives each scan_out port from the tie-low net through a BUFx2. The
       stitch cuts the port from that buffer and removes only tie cells, so the
       buffer stays with its input tied and its output open, five in the gain and
       in each lane and seven at the top (32 in the block, in every revision). They
       serve no function. The port buffers themselves are reconnected, and the
       second stitch leaves no repeater without a load.
     - Low
     - In revision D the stitch removes a cut port's driver back to its tie cell
       once nothing else loads it. Revisions A to C keep theirs, because their
       layouts are frozen.
     - None. The cells with an open output in revision D are these buffers and the
       spares, the same as in revision A. Missing: the floorplan and scan check
       counting cells other than spares whose output drives nothing.
   * - 26
     - Revision D's top placed its signal pins anew, within revision A's edges and
       fields: 382 of its 705 signal pins stood elsewhere or on another layer than
       in revisions A to C (``clk`` on M4 at y = 163.692 um, where revision A has it
       on M6 at y = 162.384 um), so revision D did not drop into the SoC in place of
       revision C, against the plan's rule for the stepping. The sign-off reads pins
       against their edges and the limits, not against an earlier layout.
     - High
     - Fixed. The top of revision D takes every signal pin's layer, shape, place and
       status from revision A's routed top (Revision D). ``make own-checks-revd``
       compares every signal pin of revision D's routed top with revision A's
       (``check-pins-revd``), and ``test-pins-revd`` moves the clock pin one track
       and must fail.
     - ``check-pins-revd`` fails on release 1.2's revision D (382 of 705 signal pins
       differ) and passes on the top laid out with revision A's pins at commit
       94dfb88, whose hand-off LEF is the same file as revision A's; the failing
       case fails as it must (Revision D recovery, in runs).
   * - 27
     - Revision D's gain drove ``spare_out[0]`` with the floor's engage pulse, as
       revision B's metal-only change must, so it kept three free spare boundary
       pins where every partition must keep four with ``spare_out`` tied low. A
       metal-only change of revision D that needs a signal out of the gain would
       have had one pin fewer than the requirements promise.
     - Medium
     - Fixed. Revision D's gain sends the pulse on an output of its own,
       ``floor_engage``, and ties ``spare_out`` low again (``eco/floor_port.patch``
       after the three patches of revision C, Revision D in the specification).
     - ``check-spare-pins-revd`` traces each partition's ``spare_out`` back to a
       tie-low cell through buffers alone and checks that ``spare_in`` reaches no
       cell. It fails on release 1.2's revision D gain (``spare_out[0]`` from an
       AND4) and on revision B's gain (``test-spare-pins-revd``), and passes on both
       partitions of revision D laid out from commit 9f5b3d9.
   * - 28
     - ``floor_engage`` leaves the gain from the zero test without a register, the
       one partition output that no flip-flop drives, where the specification
       registers every partition port on both sides. Revision B's reason, one spare
       flop to spend, does not hold in a full-mask stepping.
     - Low
     - Kept, as the same logic that revisions B and C carry, and written as the one
       exception in the specification (Partition interfaces, Partition port
       budgets). The port has the budget of every other gain output
       (``flow/sdc/gain_revd.sdc``) and the top registers it in EVENTS. A register at
       the source would need the zero test on the S adder's output, a longer path,
       and a proof that it matches.
     - The gain's sign-off of revision D times the port in its own budget, and the
       flat timing of the whole block passes at SS and FF on the layout of commit
       9f5b3d9.
   * - 29
     - Revision D's RTL differs from revision C's in the gain's port and the top's
       wire to FLOOR, and nothing proves the two equal. The bench runs of revision D
       compare the RTL with the reference model, which treats D as C, and the
       property proofs run on revision D's RTL but none reads EVENTS.
     - Low
     - Open. Revision D's bench runs, coverage and mutants and its proofs run in CI
       (``check-bench-gain_revd``, ``check-bench-ellijay_revd``, ``proofs-revd``).
     - The ``floor`` run with ``+revision=D`` sets and reads FLOOR through the
       register port at both levels of revision D. Missing: an equivalence proof of
       revision D's top RTL against revision C's at the top's ports. One was tried
       with revision C's reference netlist as the candidate, which the checker
       rejects, since it takes only a netlist of library cells there.
