Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each case below was worked step by step through the plan, and each one that
held was fixed in the Ellijay-CE specification, except row 14, which the
constraints already handle. Rows 1 to 10 come from the first review. Rows 11 to 15
are a second set of cases, settled as the specification now stands. Row 16 comes
from the mutants that the release 1.0 bench left alive. Row 17 comes from a property
proof of the top's control made while answering the remaining mutants. Its fault
stood in the frozen RTL until the fix of row 36.

Rows 18 to 21 come from a review of the planned change for revision C, made before
its RTL patch was written. The review had no part in the patch and had only the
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
layout and before its sign-off, independent of the change. The review's
other cases (the FLOOR bit's cycle and its clear race, reset and scan, the top's pins
and the spare rules) held, and two of its findings, a design file that still named
revision A's gain constraints and integration notes that had revision B's
``spare_out[0]`` driven by a spare flop, were corrected.

Rows 30 to 36 are faults seen at the top's ports in the frozen RTL, each mended in
the base RTL of every revision with a bench test that fails before the mend and
passes after it. Rows 37 to 44 come from a case review of the parts that those
mends changed, and each was fixed in the documents, row 44 as a recorded deviation
from the requirements. The review's other cases held: the room rule against the RTL,
no drop while the samples keep within 64 subcarriers of the next LLR, the stale protection of the buffer words, the forward
jump, freedom from deadlock, the throughput of 15.00 cycles and the latency of 55,
the largest soft mean, the reciprocal's precision over the new range, the floor at
S = 0, revision B's engage polarity and gate count, the row windows, the first
sample after reset, ``held_data`` stable at every load, an access cut by a reset,
the earliest ``reg_ack`` after a repeated access, and the drain decision. Revision C, named in rows 17 to 21, 27 and 29, is withdrawn,
because its fix is in the base RTL (row 36). The clear race cases now run on
revisions A, B and D.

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
     - The detector keeps samples at most 64 subcarriers ahead of the LLRs. As
       first fixed, llr_ready fell while 48 accepted subcarriers waited, a sizing
       (64 + 48 < 113) that held only for issue in number order (row 30). The room
       of llr_ready is now a span of sequence numbers (Sequence numbers and stream
       alignment). A subcarrier whose sample is more than 112 older than the newest
       is dropped and counted (OVERRUN, DROP_COUNT) (Issue rules).
     - Passes at commit 9c11d6e: ``overrun`` (row_ready low for 3,000 cycles while samples arrive,
       drops and OVERRUN against the model) and ``workload`` at one sample every
       15 cycles. The span rule passes ``full_lead`` at commit 23ddc25 (row 30).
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
       at SS in revision A. S is unsigned and saturated at zero, 24 bits wide as
       first fixed and 28 bits since row 31, with the floor kept at S below 2^18
       (row 44). A dedicated group of 25 spare gates stands within 10 um of the S register, and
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
       runs). On the 28-bit S the floor's script takes 21 spare cells (20 of the
       group and the BUF to ``spare_out[0]``) on the new revision A layout. Missing:
       a record of the S stage margin and of the floor's timing on that layout.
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
       predicted means need one pass of 32 products, 6 cycles at M = 6. The budget,
       given as 53 cycles until row 43, is 55 against 64 (Latency).
     - Passes at commit 9c11d6e: ``carrier`` (block_latency_cycles 55), and again
       at commit 23ddc25 (55).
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
     - Fixed. The drain decision also waits for an LLR taken in its own cycle and
       for the launch register, and during the drain llr_ready stays high after an
       LLR that may open a block (Initialization and clear). The fix was first
       revision C's metal change on revision B, while revisions A and B kept the
       fault with a software rule. It is now in the base RTL of every revision
       (row 36), and revision C is withdrawn.
     - Failed on revisions A and B at seed 1 and seeds 2 to 6: ``clear_race`` with
       ``+sweep=first`` and ``+sweep=plain`` at offset -1, and ``+sweep=credit`` at
       offsets -10 to 300 (51 of 57). The three failing runs, kept as known misses
       through release 1.2.1, are now cases in tests/cases that ``make clear-races``
       runs on revisions A, B and D, and they must pass. All three pass on revision
       A at commit 23ddc25. The proof is beat_ready (Surviving mutants and their
       answers, in runs), the runs are in Clear races at the ports, in runs.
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
       flops alone span 74.0 ps. The memories' early clock is in no budget, and a tree frozen for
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
       ``floor_engage``, and ties ``spare_out`` low again (``eco/floor_port.patch``,
       first after the three patches of revision C and now after revision B's two,
       Revision D in the specification).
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
       revision D's top RTL against revision B's at the top's ports (revision C's
       while it was built). One was tried with revision C's reference netlist as the
       candidate, which the checker rejects, since it takes only a netlist of
       library cells there.
   * - 30
     - After a core reset, a symbol of 240 subcarriers with its samples one a cycle,
       never more than 64 ahead of the next LLR, and ``row_ready`` high lost seven
       of block 0's twelve subcarriers (OVERRUN, DROP_COUNT 7), and a symbol of
       1,272 sent the same way lost 434. The room of ``llr_ready`` counted the
       waiting subcarriers, but pair frames leave the oldest of them up to 59
       numbers behind the newest LLR, so its sample j + 113 arrived before it was
       issued.
     - High
     - Fixed. The room of ``llr_ready`` is a span of sequence numbers. The next LLR
       is less than 48 above both the oldest waiting subcarrier and the B of a pair
       frame that waits, and no stale subcarrier waits (Sequence numbers and stream
       alignment). Commits 9f624cb and 0cde471.
     - ``full_lead`` (lead of 64, no drop, OVERRUN clear, rows equal to the
       model's) gave DROP_COUNT 64 before the mend, and 580 in a 1,272-subcarrier
       variant, and 0 after. The seven tests of rows 30 to 36 pass together on
       revision A at commit 23ddc25.
   * - 31
     - With every register at its reset value except MODULATION (0x55, 0xAA or
       0xFF), a static channel with taps up to 0.4 and confident LLRs drove the rows
       to +-32767, 10 to 17 channel amplitudes away after four visits. With P = I,
       S reaches 7.2 for 16QAM, 9.3 for 64QAM and 10.6 for 256QAM, but it saturated
       at 4.0 in Q2.22, so r was too large and P' lost its positive definiteness.
     - High
     - Fixed. S is Q6.22 in 28 bits, from a bound of 56.37 derived from the
       saturation of g (Range of S). The reciprocal normalizes 28 bits, and r and K
       keep their formats, r low by at most 0.34% at the top of the range. The
       floor keeps its threshold of 2^18 (row 44). Commits bd0445e, f844427,
       d0cd89e, 9bdc0c2 and 5fa8bc0.
     - ``modulation_tracking`` (MODULATION 00, 55, AA and FF, rows within 5% of
       alpha h and equal to the model's) gave worst row errors of 1,612%, 1,616%
       and 1,487% for 16QAM, 64QAM and 256QAM before the mend, and 3.3% to 3.7%
       after. The gain's unit test reaches S of 4.0 and more, and fails on the
       24-bit RTL with 2,301 errors.
   * - 32
     - A symbol of 1,272 with ``row_ready`` falling after its last LLR, then a
       symbol of samples without LLRs and a data symbol of 96. The new symbol's
       LLRs 0 to 7, numbered 2,544 to 2,551, were written into words 112 to 119
       over block 105's subcarriers, which still waited, and block 105's rows
       matched no pattern of drops. Without a stall, the same followed an
       ``llr_first`` whose symbol start was not counted. The buffer words were
       protected only after a backward jump.
     - High
     - Fixed. A stale subcarrier that waits holds ``llr_ready`` low until its word
       has been read, so no LLR is placed over a word still waiting (Sequence
       numbers and stream alignment, Memories). Commit 9f624cb.
     - ``jump_after_stall`` and ``jump_after_discard``: the assertion
       ``buffer_word_current`` fired 8 and 28 times before the mend, and never
       after.
   * - 33
     - A symbol of 13 subcarriers whose thirteenth LLR came 300 to 700 cycles after
       the twelfth, then the next symbol's ``llr_first`` in the next cycle. Block 1
       and the next symbol's block 0 were issued in lockstep, and each lane
       completed their predictions 6 cycles apart. Lane 3's rows of block 1 left
       with lane 0's of block 0, and the row merge ORed them, so two rows were lost
       and two corrupted.
     - High
     - Fixed. Every lane sends a block's rows in a common eight-cycle window, which
       opens only as the previous block's window ends (Lanes). Commit 463641b.
     - ``row_collision``: the assertion ``lanes_one_row_a_cycle`` fired before the
       mend and passes after. The lane's unit test checks that a lane's successive
       blocks start their rows at least eight cycles apart.
   * - 34
     - NOISE written with V and then read, with ``rst_n`` falling 8 to 19 clk
       cycles after ``reg_req`` rose and held for 8 cycles. In about half of the
       trials ``reg_ack`` rose 6.5 to 11.6 cycles after ``rst_n`` rose with
       ``reg_rdata`` 0x010000, NOISE's reset value. The reset cleared the clk
       side's acknowledge while its synchronizer still carried it, and the
       repeated access rewrote ``held_data`` 1 to 12 ps before the reg_clk edge
       that loaded it, so the crossing waiver of ``held_data`` did not hold.
     - Medium
     - Fixed. The acknowledge has no core reset and falls only after the request, a
       flag cleared by ``rst_n`` records that the access was performed, and
       ``held_data`` is written only as the acknowledge rises (Register file and
       register port). Commits ff00d44 and e11ebea.
     - ``reset_access`` (a read and a write across ``rst_n`` at four reg_clk
       phases): NOISE read 0x010000 with ``reg_ack`` 13.4 cycles after ``rst_n``
       rose before the mend, and the value written after. In the port run alone at
       a swept reg_clk phase, ``held_data`` changed 1 ps before a load before the
       mend and 20 ns or more before any load after. The proof register_port_hold
       (commit 88ade75) holds at any phase.
   * - 35
     - A core reset of 8 cycles, a symbol of 100 samples without LLRs whose
       ``smp_first`` was sampled at the fifth clk edge after ``rst_n`` rose, then a
       marked symbol of 48. Every row of the second symbol was wrong on all eight
       antennas. The lanes took the sample held at their pins, which have no
       reset, and the top did not, so the lanes numbered every sample one symbol
       ahead until the next core reset.
     - High
     - Fixed. The lane drops the sample held at its pins in its first cycle out of
       reset, as the top does, so every level takes samples from the sixth edge
       (Resets, and Samples in the interface manual). Commit d9656a3.
     - ``first_sample_edge`` (the first ``smp_first`` at each of the edges 2 to
       11) failed at edge 5 only before the mend, and passes at every edge after.
   * - 36
     - The clear races of row 17 on revision A: block 0 taken, 100 to 200 quiet
       cycles, a CONTROL.CLEAR write, and the plain LLR that opens block 1 offered
       0 to 15 cycles after ``reg_req`` rose. Taken in the cycle the drain ended,
       its beat reached the gain during the sweep and the block's other eleven LLRs
       were taken after it. Only revision C carried the fix, so revisions A and B,
       the delivered revision without the floor among them, kept the fault.
     - High
     - Fixed. Revision C's drain decision and ``llr_ready`` rule are in the base
       RTL, so every revision has them (Initialization and clear). Revision C's
       patch, ECO script and configuration are kept outside the build in
       ``eco/revc/``, and run at commit f1bdffe (release 1.2.1). Commits cc1d7a3
       and e157f9b.
     - ``clear_open_block``, and the three cases of ``make clear-races`` on
       revisions A, B and D. Before the mend revisions A and B failed with
       "llr_ready fell for a clear inside a block", and after it every run passes.
       The clear proofs run on every revision's RTL, and their twins, with the
       drain decision of row 17 put back, fail.
   * - 37
     - On revision B, a CONTROL.CLEAR write with the LLR that opens a block taken in
       the drain's decision cycle. The interface manual promised the block taken
       whole, but the specification's Revision C section said that the layouts of
       revisions A and B lacked the fix and described an 11-gate metal change. The
       integration notes kept the erratum of revisions A and B, the specification's
       revision D applied a clear fix patch that the flow no longer applies, and
       row 17 called the fault open.
     - Medium
     - Fixed in the documents. The specification names revision C once, as
       withdrawn, with ``eco/revc/`` and commit f1bdffe, and gives revision D's RTL
       as revision B's patches and the floor port (Revision D). The integration
       notes keep one sentence on the layouts of release 1.2.1 and earlier, and
       their hand-off names revisions A, B and D. Row 17 is closed.
     - The runs of row 36 on revisions A, B and D. Revision D's source is built
       from revision B's patches and ``eco/floor_port.patch``.
   * - 38
     - A write of NOISE (0x123456) was performed, then ``rst_n`` was asserted,
       ``reg_ack`` rose and the master lowered ``reg_req`` at 156 ns, and the reset
       was released at 166 ns. The write was performed again, where the interface
       manual promised a repeat only while ``reg_req`` was still high. The clk
       side's synchronized request stays high up to one reg_clk period and two clk
       cycles after ``reg_req`` falls.
     - Low
     - Fixed in the documents. The interface manual gives the window, in which the
       access is also performed again if ``reg_req`` fell less than one reg_clk
       period and eight clk cycles before ``rst_n`` rose (Where requests meet). The
       specification points to it (Register file and register port).
     - The case at the ports. Missing: a listed bench case that lowers ``reg_req``
       inside the window.
   * - 39
     - All four layers of 256QAM with every t = -127 and COV_INIT at 2^19 - 1 give
       a = (-9311, -9311) and g = (-2^19, 2^19 - 1), so X is 39,053,127,300 and
       rnd(X, 8) is 152,551,279. With N0 and the variances at their limits S is
       236,436,334, above the stated maximum of 236,433,919. The term
       8 x 9,311 x 2^19 / 256 is 152,551,424, not 152,548,864.
     - Low
     - Fixed in the documents. The bound is recomputed from 152,551,424, so S is
       at most 236,436,479 (56.37), and the case is given as nearly reaching the
       quadratic term (Range of S). Q6.22 still holds it (2^28 is 268,435,456),
       and no figure that follows from the bound changes.
     - The figures recomputed exactly, with the builder's largest soft mean of
       9,311 found over its recursion. The gain's unit test drives S near the bound
       (COV_INIT 2^19 - 1, means of 9,311 in either sign, NOISE 0xFFFFFF) against
       the model.
   * - 40
     - The specification's timing table of the FLOOR path gave the engage path of
       the six-bit zero test (the S register and inverter 115 ps, then a pair gate,
       NAND2 and NOR2 120 ps), while the path now runs through the synthesized
       five-bit zero tests of ``S[27:18]``, ``u_high_test``, the engage NOR2 and the
       BUF.
     - Low
     - Fixed in the documents. The two rows are redone from the new path's gate
       levels at about 40 ps a level, 155 ps and 80 ps, so the gain side stays at
       355 ps against 470 ps, and they are marked as estimates (Sticky status bit).
     - None yet. Missing: the timing of revision B's path on the revised layout of
       the new revision A.
   * - 41
     - The Resets table said that ``rst_n`` sets every clk register of every level
       to its reset value, but the register port's ``ack``, ``held_data`` and
       ``captured_*`` have no core reset, and must not have one for the read-back
       rule, and neither have a lane's sample pin registers.
     - Low
     - Fixed in the documents. Resets lists the registers without a core reset and
       the reason for each.
     - ``reset_access`` and ``first_sample_edge`` (rows 34 and 35), the proof
       register_port_hold and the four-state reset simulation.
   * - 42
     - The interface manual said that no subcarrier is dropped while ``row_ready``
       is high and the samples keep within 64 subcarriers of the next LLR. A symbol sent without LLRs at
       one sample a cycle, after a symbol that leaves 48 subcarriers waiting, drops
       about 43 of them with ``row_ready`` high.
     - Low
     - Fixed in the documents. The claim is narrowed, so that such samples can
       overwrite waiting subcarriers when they arrive faster than one every 15 cycles, and at
       the carrier's rate they do not (Sample overwrite in the interface manual).
       The integration notes name the case.
     - ``overrun`` checks every drop against the model. Missing: a listed run with a
       symbol sent without LLRs at one sample a cycle.
   * - 43
     - The specification's latency table totalled 53 cycles, with 7 for the row
       staggering, but the carrier run measures 55 (block_latency_cycles). The row
       window opens in the cycle after the prediction completes, and several
       steps were counted otherwise than in the RTL.
     - Low
     - Fixed in the documents. The table is redone step by step from the RTL to 55
       cycles (Latency), and row 9 and the integration notes give 55.
     - ``carrier`` gives 55 at commit 23ddc25. In a traced carrier run on revision
       A the last LLR is accepted in cycle 759, the beat is at the partition pins in
       773, K at the gain's pins in 794, the prediction completes in 802 and the
       eighth row is taken in 814.
   * - 44
     - The requirements floor the innovation variance when its top six bits are
       zero. With S at 28 bits those are ``S[27:22]``, S below 1.0, while the
       specification floors S below 2^18 (``S[27:18]`` zero, S below 0.0625), the
       threshold that the top six bits give in the 24-bit S.
     - Low
     - No design change. The threshold is kept as a value, because a wider format
       of S must not change when the floor engages (Variance floor).
     - ``floor`` on revisions B and D: S under 2^18 sets FLOOR and changes K and the
       rows against the model, and S of 2^18 leaves it clear.
