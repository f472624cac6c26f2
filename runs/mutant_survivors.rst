Surviving mutants and their answers
===================================

The release 1.0 bench left 33 mutants alive over the five sign-off configurations
(gain, lane and ellijay of revision A, gain and ellijay of revision B), 21 of them
distinct once revision B's copies of the same mutants are counted once. Each was
traced in the sign-off's mutated netlist and answered in one of three ways: a bench
case that catches it, a property proof with its failing twin (``make proofs`` and
``make proofs-revb``, jobs in formal/), or a reason in plain words. Where none of
these was reached, the mutant is listed as open below.

Runs: ``signoff run signoff/LEVEL.toml --only mutants -j 3`` or ``-j 4`` at each
configuration, once at commit e1caa55 (the draw, the same as release 1.0's) and
once with the new bench, and the release 1.0.1 run. Mutant numbers are those of the
sign-off's mutants.csv; revision B's numbers follow in parentheses where they
differ. The partition configurations run the top's bench with every copy of the
partition mutated, so a partition's mutant shows only at the top's ports.

Bench change
------------

The interface manual's row for ``rst_n`` during an access now gives the clk side's
timing (a request is taken in one cycle outside reset and performed in the next).
The ``core_reset`` run reads NOISE across two core resets one cycle apart, at 27
offsets, and checks that a ``reg_ack`` rising less than 16 cycles after ``rst_n``
returns the value read before the resets.

A checker bound into every gain and lane copy, holding their ready and valid ports
to the specification's Partition interfaces, caught gain 6 and 101 and lane 0, but
the sign-off's design check rejects a bench that reaches inside the design
(``bench/inside``), so it was taken out again (commit bf451e3). Those three are
answered by proofs of the top's logic instead.

Answers
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Mutant
     - What it changes
     - Answer
     - Outcome
   * - gain 6 (5)
     - ``ready`` high in reset and one cycle after it
     - ready_window: the top reads ready only 8 cycles or more after a reset or clear
     - proved
   * - gain 101
     - ``gain_valid`` not cleared by reset, one cycle of stale K after a reset
     - gain_valid_reset: that cycle meets the top's k_valid register in reset
     - proved
   * - gain 19
     - multiplier 4's y operand is r, not 0, for an operand load with no operation
     - gain_operand: an operand load for no operation sets x to 0, so the product is 0
     - proved
   * - gain 26
     - the sweep visits its 128 addresses in another order (64, 1, 66, 3, ...), ending at 127 on its 128th write
     - gain_sweep: no load, update or write-back meets the sweep; the order is worked by hand
     - proved, with assumptions
   * - gain 100
     - write-back group 5 also loads on the first half, for one cycle
     - writeback_capture_half: no request and no read of group 5 in that cycle
     - proved
   * - gain 90
     - memory write enabled whenever there is no read
     - gain_write_enable: the added write changes a word only inside that block's own
       write-back, which ends before the block's next load if that load comes 44 cycles
       or more after its last beat
     - proved, with assumptions (the same-block rule and the drain faults below stay
       open)
   * - gain 108
     - ``late_last`` never loads and keeps its power-up value
     - reason: acts only from a power-up state of 0, which the bench cannot set
     - open, with its reason
   * - lane 0
     - ``ready`` high in reset and one cycle after a clear
     - ready_window, as for gain 6
     - proved
   * - lane 3
     - the sample delay's write clock inverted
     - reason: timing only, see below
     - reason
   * - lane 102
     - ``slot_wait`` dropped from ``start_innov``
     - lane_slot_wait: the term is implied by the others
     - proved, no assumption
   * - lane 4, 6, 90, 95, 108
     - load and innovation arbitration, see below
     - none yet
     - open
   * - top 98
     - register port performs an access in the first cycle of a reset
     - ``core_reset``: read across two resets one cycle apart
     - caught
   * - top (32)
     - the queue head's entry number taken for an update, prediction or commit start
     - lane_entry_source: such a number is never read
     - proved, no assumption
   * - top 21 (20), 25 (24), 27 (26), 30 (29)
     - the lanes' load arbitration, inside one lane copy
     - none yet, see below
     - open

Proofs
------

Each job runs in under 15 seconds (all fourteen in about two minutes one at a time) and proves an invariant of the unmutated RTL by
k-induction (sby, engine smtbmc yices). Its twin is the same job with one
assumption dropped, or, where the job has none, with the asserted term weakened,
and must end FAIL; an unknown result fails the target. Memories are cut to free read
data, so a proof holds for any contents, and the clock gates are modelled as
latches.

======================  =========================================================  ===================================
Job                     Proves                                                     Assumes
======================  =========================================================  ===================================
gain_operand            an operand load for no operation leaves x of multiplier    start in reset, scan_en low
                        4 at 0
gain_sweep              no block load meets the sweep, and the beat path,          start in reset; beats only while
                        program, pipeline, updates and write-back are idle while   ready and out of reset; none in or
                        it runs                                                    just after a clear; clear after
                                                                                   80 quiet cycles; the frame timing
writeback_capture_half  in the second half of a last update there is no write-     consecutive halves, grants only
                        back request and the prediction reads only group 0         for requests, no update in the
                                                                                   sweep (all proved in gain_sweep)
lane_slot_wait          ``innov_found`` out of a task implies the slot is not      none
                        waiting
beat_path_delay         the lanes and the gain see the launch fields exactly 11    none
                        cycles after issue control sends them
issue_rules             no phase 3, pair B exactly 7 cycles after A, the frame     at most eight blocks held by the
                        spacing of 18 and 30 cycles and the 34-cycle slot reuse    input side (proved in input_blocks)
gain_latency            K leaves the gain 21, 35 or 29 cycles after a single, A    clear low, B 7 cycles after A
                        or B beat                                                  (proved in issue_rules)
ready_window            the sweep state's exit, the only reader of the             start in reset
                        partitions' ready, comes 8 cycles or more after a reset
                        or a clear pulse
gain_valid_reset        the gain's reset register equals the top's reset, and a    start with rst_n low, each low
                        K in the sum stage in the first reset cycle meets the      pulse 8 cycles or more (Resets)
                        top's reset in the next
lane_entry_source       an entry number from the queue head never reaches a read   none
                        of the entry fields or of entry_ready
input_blocks            the LLR input side and issue control together hold at      reset at the start
                        most eight blocks, and a pair frame carries at most one
                        last subcarrier
reset_clear_pins        the partitions' reset follows rst_n by four edges; no      start with rst_n low, each low
                        beat or clear reaches the partition pins in a cycle after  pulse 8 cycles or more (Resets)
                        a top reset cycle; no beat in a clear pulse or the next
                        cycle, and 80 cycles without a beat before each pulse
gain_write_enable       a load never reads a word that the mutated write of gain   gain_sweep's assumptions; one last
                        90 left different: that write differs only inside the      subcarrier a pair frame (proved in
                        block's own write-back, which runs 11 to 13 cycles from    input_blocks); a block's first beat
                        a capture at most 31 cycles after the block's last beat;   44 cycles or more after its last
                        and ready falls only two cycles after a reset or clear     beat (not proved, see below)
beat_ready              a beat reaches the gain only while it is ready, and the    start with rst_n low, pulses of 8
                        clear control's sweep state holds no queued or launched    cycles or more; the gain's ready as
                        subcarrier                                                 in gain_write_enable; no LLR accept
                                                                                   and no launch in the cycle of the
                                                                                   drain decision (not met, see below)
======================  =========================================================  ===================================

Gain 6 and lane 0 differ from the unmutated design only in the cycle after a reset
or clear reaches the partition's own input register, and gain 101 only in the
cycle after the first reset cycle; these windows are read from the mutated
netlist, and the proofs show that the top never reads those values. The twins of
ready_window and lane_entry_source widen the asserted window or mark the other mux
input, since neither job assumes anything about its inputs; that of
gain_valid_reset checks from the fourth edge, before the reset pipelines have left
their power-up values.

The frame timing that gain_sweep assumes is what issue_rules and beat_path_delay
prove at the gain's pins. Its other assumptions are proved at the top as follows,
each by reset_clear_pins unless stated:

* Start in reset. The power-up state is free, so the top cannot set the gain's reset
  in its first cycle. It guarantees that the gain's reset pin follows ``rst_n`` four
  edges later, so that from power-up it is high from the fourth edge for as many
  cycles as ``rst_n`` was low (at least 8), and that from the sixth edge until the
  gain's reset ends no beat and no clear reaches its pins. The gain's proofs start
  from a free state, so they apply from that sixth edge.
* No beat in reset. This holds after the first two cycles of the partition's reset,
  not in them. A reset in mid-traffic can deliver a beat that is already in the beat
  path in either of those two cycles, and the twin of reset_clear_pins shows such a
  beat. The gain's reset register keeps it from starting a program, which is read
  from the RTL and not proved.
* No beat in a clear pulse or in the cycle after it, and a clear only after 80 cycles
  without a beat: proved.
* Beats only while the gain is ready: proved by beat_ready under two assumptions that
  the RTL does not meet. The job joins the reset distribution, the LLR input, issue
  control, the beat path and the clear control, and takes the gain's ready as an input
  that falls only two cycles after a reset or clear at its pins. This is proved in
  gain_write_enable, and the RTL shows that it needs no assumption, since only the
  reset and clear branches of the sweep clear ready. The clear control decides that
  the input side is drained from the block count, the LLR register and the quiet
  count, and none of these shows an
  LLR accepted in that same cycle or a launch standing in the launch register. Either
  one then reaches the gain 10 to 13 cycles after the clear pulse, while its sweep
  runs. A simulation of the same five units, with the partitions' ready falling two
  cycles after each reset or clear and rising 130 cycles later, shows both: an LLR
  with ``llr_first`` accepted in the cycle after the clear request gave a beat at the
  gain 13 cycles after the clear pulse, and a block whose last subcarrier waited for
  row credit until the drain gave one 10 cycles after it. A bounded search without the
  assumptions fails at its 93rd step with the first case. Both stay open as faults of
  the clear control. Whether a bench run meets them was not checked.

The order of the mutated sweep of gain 26 and the equal data it writes are worked by
hand, not by the job.

Gain 90 needs one more rule at the gain's pins: a block's first beat comes at least
63 cycles after the last beat of an earlier block with that number (Issue rules).
gain_write_enable assumes only 44 cycles, which is what its invariants need: the
capture comes at most 31 cycles after the last beat and the write-back is granted
at most 13 cycles later. Without the rule the job's induction fails on the load
check itself. The rule is not proved at the top. Issue control keeps it through each
slot's record of its block number and the slot's timer, and a later block's first
beat in the same slot replaces that record. A simulation of issue control alone
with free inputs (blocks 10, 11, 0, 1, 0 and 2, rows held back so that blocks 0 and
1 reach their last subcarriers together) launched block 0 again 54 cycles after its
last beat, so the 63 cycles are not a property of issue control alone. With the LLR
input side's numbering a block number repeats this soon only after a realignment, and
the block that follows the repeated block 0 is then block 1, whose own record holds
it back. A proof would join llr_input and issue_control with invariants over the
order of the queued blocks, and was not reached.

Lane arbitration by property-directed reachability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four jobs in ``FORMAL_OPEN_JOBS`` take the lane alone, with its inputs held to the
beat and gain timing of the Beat timing and Context slots sections (formal/lane_beats.sv),
and run ``abc scorr; pdr`` under a limit of 1,800 seconds (the runs below were started
by hand with longer limits; lane_queue_depth ran once more with a limit of 10,800 s,
beside the release 1.0.2 run, and ended TIMEOUT with PDR stuck at frame 52). None has
ended PASS, so the survivors below stay open.
``make proofs-open`` runs them and fails until each proves and its twin fails. They are
kept out of ``make proofs``, the own checks and CI, which would otherwise spend two hours
on an undecided result. Run times are wall-clock time
with up to four jobs at a time.

=================  ==========================================  ====================  ========================
Job                Proves                                      Answers               Run time, result
=================  ==========================================  ====================  ========================
lane_queue_depth   the beat queue never holds a fourth entry   lane 95, top 30 (29)  proof TIMEOUT at 1,800 s
                                                                                     (frame 63), twin FAIL 7 s
lane_choice        the innovation and load choices equal        lane 6, 95, top 30    proof stopped at 540 s
                   those of lanes 6, 95 and top 30, given the   (29)                  (frame 22, load terms
                   queue bound                                                       proved), twin TIMEOUT
                                                                                     at 1,800 s
lane_load_request  the requested flags of queued first          top 25 (24), 27 (26)  proof stopped at 3,000 s
                   entries equal those with entry 2 marked at                        (3 of 5 terms proved),
                   every load grant, given the queue bound                           twin no result in 420 s
lane_error_write   an error write at the end of an update or    lane 108              proof stopped at 3,000 s
                   prediction is overwritten before it is read                       (1 of 4 terms proved),
                   and never marks a queued entry ready, given                       twin no result in 420 s
                   the queue bound
=================  ==========================================  ====================  ========================

The assumptions and where they are proved:

* frame spacing (B exactly 7 cycles after A, 18 after a single beat, 23 after B, no
  phase 3) and a slot code below 3, proved by issue_rules at the launch register and
  carried unchanged to the lanes by beat_path_delay;
* K at the lane 22, 36 or 30 cycles after a single, A or B beat, proved at the gain's
  pins by gain_latency (21, 35 or 29), plus the top's ``k_valid`` register, which is
  read from the RTL and not proved;
* a first beat names a slot at least 34 cycles after that slot's last beat, proved by
  issue_rules for single and A beats only, not for B;
* a first beat names a closed slot and a later beat an open one, no beat is both first
  and last, B names another slot than A, and a first beat's block number differs from
  each slot's open block and from one whose last beat was less than 63 cycles ago; none
  of these is proved at the top;
* start in reset, then no reset, no clear and no scan shift, as in the other jobs;
* the queue bound, taken by the last three jobs from lane_queue_depth, which has not
  passed.

The twins drop the 18 and 23 cycle frame spacing. Only that of lane_queue_depth fails
(7 s on revision A, 12 s on revision B), so the other three twins need a shorter failing
case before they check anything. Revision B's lane and common RTL are the same files as
revision A's, and only lane_queue_depth's twin was run on revision B's tree. Under the queue bound, the load terms
of lane_choice are proved in frame 0, so lane 95 and top 30 act only with a fourth queue
entry. Lane 90 and top 21 change the load choice in reachable states (the bench moved a
load by up to 2 cycles), so no invariant of the unmutated RTL answers them, and lane 4
keeps slot 0 owned until another slot's block ends, which needs the order in which the
top opens its blocks. These three have no job.

Reasons
-------

Lane 3 inverts the write clock of the sample delay. Under zero-delay simulation its
write moves half a cycle earlier with the same address and data, so it differs only
where a read of the same word falls in that cycle. By the issue rules a read can
meet the write that overwrites its word only for a subcarrier that is dropped (its
sample more than 112 older than the newest), and a dropped subcarrier passes with
zero gain. This is read from the RTL and the specification, not proved. Only timing
shows the mutant, as a write path of half a cycle.

Gain 108 keeps ``late_last`` at its power-up value. The sign-off's mutant runs start
every flop at 1, and with ``late_last`` at 1 every run's ports are unchanged. From an
all-zero start, which the bench cannot choose, six runs fail on it. No input changes
the register, so there is neither a test at the ports nor a proof of harmlessness.

Open
----

The lane and top survivors in the load and innovation arbitration act only under
queue states that the issue rules never produce. Monitors bound into the unmutated
bench (probes, not committed) counted each mutant's decision over the 11 runs and
50 further seeds: no first
entry waited more than 2 cycles for its load, two first entries never waited at
once, and the beat queue never held more than 3 entries. Top 21 and lane 90 do act,
moving a load by up to 2 cycles, but rows and row timing are unchanged. Lane 4, 6,
95 and 108 and top 25, 27 and 30 are harmless only because the lane's schedule
finishes each step in time, which a k-induction proof can show only with an
invariant over the whole schedule. A queue-depth invariant for lane 95 ended
UNKNOWN at 20 steps and is not committed. These remain survivors; the bars allow for
them at every level except revision B's top (25 of 30).

Three attempts were made at the ten open survivors after release 1.0.1: proofs by
property-directed reachability (Lane arbitration by property-directed reachability,
and gain_write_enable), the deeper stall of the ``overrun`` run (below), and the
sign-off's own analysis with a longer ``patience`` (The sign-off's own analysis). None
answers any of them in full.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Survivor
     - Proof
     - Bench case
     - Sign-off analysis
   * - gain 90
     - gain_write_enable proves it harmless, given 44 cycles from a block's last
       beat to its next first beat, which is not proved at the top
     - not attempted, the rule keeps it away
     - not tried (partition level)
   * - lane 95, top 30 (29)
     - act only with a fourth queue entry (lane_choice's load terms), and
       lane_queue_depth timed out at 1,800 s
     - the queue never held a fourth entry
     - top: undecided under its 20 s limit
   * - lane 6, 108, top 25 (24), 27 (26)
     - lane_choice, lane_load_request and lane_error_write stopped undecided after
       540 to 3,000 s
     - the states they need were not reached
     - top: undecided under its 20 s limit
   * - lane 90, top 21 (20)
     - no job, since they act in reachable states and need a comparison of two lane
       copies at their ports
     - act, moving a load by up to 2 cycles, with rows and row timing unchanged
     - top: undecided under its 20 s limit
   * - lane 4
     - no job, since it needs the order in which the top opens its blocks
     - not reached
     - not tried (partition level)

The clear control's drain decision misses an LLR accepted in its own cycle and a
subcarrier standing in the launch register (Proofs, beat_ready). Either one reaches the
gain during its sweep. The ``clear_race`` bench case shows both at the ports of the
whole design on both revisions (Clear races at the ports, in runs). This is a fault of
the frozen RTL, row 17 of the design review, and its three failing runs are kept as
known misses.

Two of those 50 seeds failed on the unmutated RTL: ``+test=carrier +seed=5`` and
``+seed=9`` ended with "no llrs found for S of 001c0000" (and 001f0000), because the
reciprocal sweep searched for its LLRs at random. The sweep now takes them from a fixed
family of patterns that reaches every target under every sign word, and every listed
run passes at seeds 3 to 102 on both revisions (Bench runs at further seeds, in runs).

The ``overrun`` run now repeats its stall at the highest rates the interface allows:
a sample every cycle within a short lead, each LLR one cycle after its sample, and
row_ready held low until the row FIFO is full, 48 subcarriers wait and every waiting
sample has been overwritten. The backlog is then issued at the engine's full rate, once drained
under a clear and once cut by a core reset. Probes (not committed) showed three
beats queued in every lane when that reset arrived, and nothing deeper. No survivor
was caught, and no count changed: lane 26 of 30 and 16 of 20, ellijay 26 of 30 and
20 of 20, ellijay_revb 25 of 30 and 20 of 20.

The same probes measured how close the runs come to each state, and each limit
rests on a rule of the specification:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - State
     - Closest seen
     - Rule that keeps it away
   * - four beats in a lane's queue
     - a pair's A beat starts its update one cycle before the beat that would be
       the fourth enters
     - a pair frame lasts 30 cycles with B 7 cycles after A, K follows A by 35
       cycles, and at most one last subcarrier a frame keeps the lane's work within
       28 cycles of the 30
   * - a first beat waiting over 2 cycles for its load, its slot still owned
     - the slot released 40 cycles before the next first beat in it
     - only the two oldest blocks issue, so a slot's next block follows the last
       beat of the block between them
   * - a first beat waiting over 2 cycles for its load, its block number still
       being written back
     - the write-back landed 20 cycles before the first beat
     - the 63-cycle rule for a block number, and no older block with that number
       still open
   * - two first beats waiting at once
     - never
     - first beats are at least 7 cycles apart, so one of them would first have
       waited over 2 cycles

Neither the 48-subcarrier LLR limit nor the row FIFO depth bounds these states. A
full backlog is issued in the same pair frames as a sustained workload.

The sign-off's own analysis
---------------------------

The mutant check replaces a survivor that its own equivalence analysis proves to
change no output, and leaves one undecided after about a minute a survivor. Revision
B's top mutant (32) is proved by lane_entry_source with no assumption, yet stays a
survivor. The configuration's top-level ``patience`` key multiplies the command's
time-outs, so revision B's top was run with it (``signoff run signoff/ellijay_revb.toml
-j 4 --only lock,design,mutants`` with ``patience`` added to an uncommitted copy of the
configuration, at commit 826cb55).

=========  ==========================  ====================================  ===========
patience   Mutants (all)               Survivors                             Check time
=========  ==========================  ====================================  ===========
none       25 of 30 (release 1.0.1)    20, 24, 26, 29, 32                    -
4          25 of 30                    20, 24, 26, 29, 32                    610 s
30         25 of 30                    20, 24, 26, 29, 32                    564 s
=========  ==========================  ====================================  ===========

In all three the analysis of each mutant runs under the same limit of 20 s of
processor time, which its command line shows (``prlimit --cpu=20``), so the key does
not reach it and (32) stays undecided. The key is not kept. Whether the analysis would
decide (32) with more time was not tried, since that would mean running the command's
own steps outside it.

Counts
------

==============  ============================  ============================  ============================
Configuration   Release 1.0 (all, control)    Release 1.0.1 (all, control)    Release 1.0.2 (all, control)
==============  ============================  ============================  ============================
gain            27 of 30, 16 of 20            27 of 30, 16 of 20            27 of 30, 16 of 20
lane            26 of 30, 16 of 20            26 of 30, 16 of 20            26 of 30, 16 of 20
ellijay         26 of 30, 19 of 20            26 of 30, 20 of 20            26 of 30, 20 of 20
gain_revb       27 of 30, 16 of 20            27 of 30, 16 of 20            27 of 30, 16 of 20
ellijay_revb    25 of 30, 19 of 20            25 of 30, 20 of 20            25 of 30, 20 of 20
==============  ============================  ============================  ============================

Revision C's top (``ellijay_revc``) draws the same thirty mutants as revision B's, and
the same five survive: the four in the lanes' load arbitration and (32). The clear race
run that revision C lists, with its sweeps around a clear, caught none of them, so the
three attempts above stand for revision C as well, and its row in ``signoff/pending``
cites them. Its count in release 1.1 is in Release 1.1, in runs.

The sign-off counts only what its runs catch, so the proofs do not change these
figures.
