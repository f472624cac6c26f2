Clear races at the ports
========================

The clear control decides that the input side has drained from the block count, the
LLR register and the quiet count. The proof of the top's control (Surviving mutants and
their answers, Proofs) found that this decision misses an LLR accepted in its own cycle
and a subcarrier standing in the launch register. This record gives what the
specification requires in both cases and what the bench sees at the ports of the whole
design, on the RTL of both revisions.

Required outcome
----------------

On a clear command the top accepts LLRs to the end of the open block, holds
``llr_ready`` low, waits until every accepted subcarrier has been issued and every
block written back, and only then sweeps the gain and the lanes together (Ellijay-CE
specification, Initialization and clear). ``llr_ready`` is low from the end of the
open block after a clear command until the clear has finished, and otherwise only in
reset and initialization or while 48 accepted subcarriers wait (Ellijay-CE interface,
LLRs). A block's last subcarrier needs eight free places in the row FIFO (Ellijay-CE
specification, Issue rules), and no row is lost however long ``row_ready`` is low
(Ellijay-CE interface, Rows).

===================================================  ====================================================
Case                                                 Outcome
===================================================  ====================================================
LLR accepted while ``llr_ready`` is high that opens  the block is open, so ``llr_ready`` stays high to its
a block (``llr_first`` at a symbol start, or a       twelfth LLR unless 48 subcarriers wait. The block is
plain LLR at a block boundary)                       applied from its state before the clear, its rows are
                                                     returned, and the sweep follows its write-back
LLR inside the open block                            accepted, and the block ends as above
LLR offered after ``llr_ready`` has fallen           taken once ``llr_ready`` rises after the sweep, so its
                                                     block starts from COV_INIT and zero means
block whose last subcarrier waits for row credit     the clear waits until ``row_ready`` gives the credit,
when the clear is written                            the subcarrier is issued and the block written back.
                                                     Its rows come from its state before the clear, and
                                                     every later visit of any block starts from COV_INIT
                                                     and zero means
===================================================  ====================================================

Two points are left open. The register port performs the write once per request in
the clk domain (Ellijay-CE interface, Register port), at no stated cycle relative to
the LLR stream, so an LLR offered near the write may fall on either side of the clear,
and only the fall of ``llr_ready`` shows the side at the ports. A clear sets
DROP_COUNT and SUBCARRIERS to 0 (Ellijay-CE interface, Registers), but the cycle is not
given, so whether subcarriers that complete during the drain are counted afterwards is
free. The bench's model zeroes the counters after the drained blocks. An ``llr_first``
that cuts the open block short (Ellijay-CE specification, Sequence numbers and stream
alignment) opens block 0 with an accepted subcarrier, and by the same rule that block
must also be finished before the sweep. The specification does not say so in as many
words, and this case is not swept.

The test
--------

``+test=clear_race`` in the testbench has three sweeps, chosen with ``+sweep=first``,
``plain`` or ``credit`` (all three by default), and ``+offset=N`` runs one offset only.
Offsets count from the cycle where ``llr_ready`` falls for the clear. Because reg_clk
drifts against clk, each trial writes a clear with nothing open before and after itself
and takes the delay from the reg_clk edge to that fall, and a trial is repeated when the
two differ. The bench uses ports only.

===========  ==============================================================  ===================================
Sweep        Stimulus                                                        Offsets
===========  ==============================================================  ===================================
first        a block's first LLR with ``llr_first`` held back and released,  -12 to 6
             its samples sent and its other eleven LLRs queued behind it,
             engine quiet for more than 80 cycles
plain        the same for block 1 of a symbol, a plain LLR                   -12 to 6
credit       blocks 0 and 1 fill the row FIFO with ``row_ready`` low, block  -16 to 16, 24 to 200 in steps of
             2's last subcarrier waits, ``row_ready`` rises at the offset    8, and 300
===========  ==============================================================  ===================================

Every trial visits the blocks once more after the clear, so a write-back that lands
over the sweep shows in their rows, then checks DROP_COUNT, SUBCARRIERS, EVENTS and
STATUS against the model. The run is not in the listed runs.

Results
-------

Runs at seed 1 with the testbench of commit 516ee82, built once per revision through
the simulator's Verilator interface as ``tb/seed_sweep.sh`` builds it, with the stop on
the design's own assertions lifted so that the bench's checks decide. The LLR sweeps ran
whole. The credit offsets ran one at a time with ``+offset``, because the bench ends a
run at 50 errors. Seeds 2 to 6 of the whole sweeps fail first at the same offsets. A
seed moves reg_clk by only 1 ps, so the per-trial measurement carries the phase
coverage.

===========  ============================================  ============================================
Sweep        Revision A                                    Revision B
===========  ============================================  ============================================
first        passes at 18 offsets, fails at -1             passes at 18 offsets, fails at -1
plain        passes at 18 offsets, fails at -1             passes at 18 offsets, fails at -1
credit       passes at -16 to -11, fails at -10 to 300     passes at -16 to -11, fails at -10 to 300
             (51 of 57)                                    (51 of 57)
===========  ============================================  ============================================

An LLR released at -1 is taken in the last cycle that ``llr_ready`` is high, and
``llr_ready`` falls in the next one with one of the block's twelve LLRs in. The bench
stops on ``llr_ready fell for a clear inside a block``. The gain reports ``beat before
the initialization sweep has finished`` and ``block load during the sweep``, and the
other eleven LLRs are taken 133 cycles after the fall. The block's rows then match the
model's start from the cleared state, where the specification wants its state before
the clear, and the later visits and the registers are right. At -12 to -2 the LLR is
taken before the clear and ``llr_ready`` falls 12 cycles later at the block's end. From
0 on it is taken after the clear.

With the credit at -10 or later the clear no longer waits for the subcarrier.
``llr_ready`` is low for 143 cycles plus the offset, so the sweep starts as the credit
arrives. Where the subcarrier is issued before the drain (-16 to -11) the clear waits
80 quiet cycles after its beat and ``llr_ready`` is low for 217 to 222. Block 2's own
rows are right, but its
write-back lands after the sweep has passed its word, so the next visit of block 2
starts from the covariance and means that it wrote back before the clear:

::

    ERROR at cycle 2128: row data of block 2 antenna 0: got 02a4003302a1f8b1fc3d07cbf6a6f4cc, want 0383ff8102b2f909fc320890f7a6f42e
    ERROR at cycle 2404: register 0x0b read 00000025, want 00000024 (mask ffffffff)

All eight rows of block 2 differ, and blocks 0 and 1 are right. A model that keeps
block 2's covariance and means across the clear matches every row, and one that keeps
only one of them does not. SUBCARRIERS reads 37 where the model has 36, because the
drained subcarrier completes after the counters are zeroed. That value alone is
allowed by the open point above, but the rows are not.

Run as the listed runs are run (the sign-off's bench with the cases added as plusargs
entries that were not committed, or the seed sweep's build), the gain's assertion stops
every run. The LLR sweeps first give the bench's error, and the credit sweep stops at
the assertion before the visit that would show the rows.

Known misses
------------

The three failing runs are kept as cases in ``tests/cases/*.miss``, each with its
plusargs on the first line and its expected first error on the second. ``make
known-misses`` builds the bench for each revision, runs every case past the design's
assertions and passes only while each still fails with that error.

==============================  ===========================================  =============================================
Case                            Plusargs                                     Expected first error
==============================  ===========================================  =============================================
clear_race_llr_first            ``+test=clear_race +sweep=first +seed=1``    llr_ready fell for a clear inside a block
clear_race_plain_llr            ``+test=clear_race +sweep=plain +seed=1``    llr_ready fell for a clear inside a block
clear_race_row_credit           ``+test=clear_race +sweep=credit +full``     row data of block 2 antenna 0
                                ``+seed=1``
==============================  ===========================================  =============================================

``make known-misses`` passed on both revisions in 52 s with the bench builds (``PASS
known misses: 3 still fail as expected``). A case that passes, or fails with another
error, fails the target. The sign-off's lock, design and bench on both revisions
passed with the new testbench, in 66 and 74 s.

Not checked
-----------

The case was not run on the netlists (gatesim), under the mutants or for coverage. An
``llr_first`` that cuts a block short at the clear, a clear while 48 subcarriers wait, a
drained block with dropped subcarriers (DROP_COUNT) and a COV_INIT written between two
clears were not swept. Seeds beyond 6 were not run.

Revision C
----------

Revision C carries the fix (Ellijay-CE specification, Revision C), and the interface
manual now gives the outcome of every clear case (Ellijay-CE interface, Clear). The
``clear_race`` run became a listed run of revision C and gained sweeps and single
cases, each checked against the model at the ports. Its offsets count, as before, from
where ``llr_ready`` falls for a clear written with nothing open.

=============  ==============================================================  ======================
Sweep          Stimulus                                                        Offsets (listed run)
=============  ==============================================================  ======================
first, plain   as above                                                        -12 to 6
credit         as above                                                        16 of the 57 (-16,
                                                                               -13 to -7, -4, 0, 8,
                                                                               16, 48, 104, 200, 300)
cut            an ``llr_first`` released while block 1 of the symbol before    -4 to 3
               is open with 5 LLRs in, so it closes block 1 with dropped
               subcarriers and opens block 0
cut_twelfth    the same with 11 LLRs in, the ``llr_first`` in place of the     -4 to 3
               twelfth
cut_uncounted  as cut, with an ``llr_first`` whose ``smp_first`` was not       -4 to 3
               counted, so it opens no block and it and the LLR after it
               are discarded
boundary       block 0's twelfth LLR released at the offset, block 1's twelve  -4 to 3
               in the cycles after it
discard        an ``llr_first`` whose ``smp_first`` was not counted, and       -4 to 3
               eleven LLRs back to back after it, all discarded
=============  ==============================================================  ======================

``+full`` runs every offset, -12 to 6 for the new sweeps and the 57 of the credit
sweep. The single cases follow the sweeps (``+sweep=cases`` runs them alone): a clear
while 48 subcarriers wait with a block open and the samples far ahead, so that the
drained blocks drop subcarriers; COV_INIT written between two clears, with a block
first visited after the write; a second CONTROL.CLEAR written during the drain and
during the sweep; ``rst_n`` of minimum length during the drain; and a CONTROL.CLEAR
write whose request reaches the clk side during ``rst_n``, so that it is done in the
second cycle after the release. The bench treats a fall of ``llr_ready`` with a block
open as the fall for the clear only when no close after an ``llr_first`` and no 48
waiting subcarriers explain it. In revisions A and B it lets DROP_COUNT and SUBCARRIERS
count the drained blocks' subcarriers after the clear, as the erratum allows, and in
revision C it does not. The listed runs hold twelve entries at most, so the run is
listed as ``+test=backpressure,clear_race +seed=2 +revision=C``: the bench takes a list
of tests and runs each from its own resets.

Results at seed 1, on the RTL built through the simulator's Verilator interface:

=============  ==================================  ==========================================
Sweep          Revision C                          Revision B
=============  ==================================  ==========================================
first, plain   19 of 19 pass                       fail at -1, as above
credit         57 of 57 pass (``+full``)           fail from -10, as above
cut            19 of 19 pass (``+full``)           -4 to 3 pass
cut_twelfth    19 of 19 pass (``+full``)           -4 to 3 pass
cut_uncounted  19 of 19 pass (``+full``)           19 of 19 pass (``+full``)
boundary       19 of 19 pass (``+full``)           fails at -2: llr_ready fell for a clear
                                                   inside a block
discard        19 of 19 pass (``+full``)           -4 to 3 pass
single cases   all pass                            the second clear during the drain fails
                                                   with the credit race (row data of block 2)
=============  ==================================  ==========================================

On revision C an LLR that opens a block in the last cycle before the fall, or in the
cycle after the twelfth LLR of the block before, keeps ``llr_ready`` high to its
twelfth LLR, and the fall comes 12 cycles later. A discarded LLR taken at -1 moves the
fall by one cycle. With the credit at -16 to 300 ``llr_ready`` is low for 217 plus the
offset, so the drain waits 80 cycles after the drained subcarrier's beat at every
offset. An ``llr_first`` that cuts the open block and opens no block, taken at -1 or
later, keeps ``llr_ready`` high for the discarded LLR after it, and the fall follows 2
cycles after the ``llr_first``. In both discarding sweeps the bench fails a fall more
than 4 cycles after the later of the ``llr_first`` and an idle clear's fall, because
LLRs that open no block must not hold the clear off. The clear written across
``rst_n`` is ignored on both revisions, and ``llr_ready`` rises 138 cycles after the
release.

The whole listed run took 349 us of simulated time and 7 to 14 s in the sign-off's bench.
``signoff run signoff/ellijay_revc.toml -j 4 --only lock,design,bench,coverage`` at
commit 51c5214 passed: bench 16 of 16 items in 152 s, coverage 99.874% of lines
(1,591 of 1,593) and 99.34% of branches (753 of 758), the same as at 40d184b before
the two discarding sweeps changed. Gate-level simulation and mutants were not run.

Known misses and the software rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make known-misses`` builds the bench once for each revision and now also runs the
three cases on revision C, where each must pass (``known-misses-c``). The credit case
runs every offset (``+full``). ``make test-known-misses`` shows both directions failing:
a case that passes on revision A (``tests/cases/known_miss_passing.case``, plain LLR at
-5) fails the revision A check with "passes, so the miss is gone or no longer reached",
and the three cases run on revision B's bench in place of revision C's fail the
revision C check (``FAIL bench runs: 3 of 3 failed``).

``+test=clear_rule`` follows the software sequence of the erratum (Ellijay-CE
integration notes, Erratum of revisions A and B) in the first, plain and credit
situations, with the clear written 0 to 80 cycles after the eighth row of the last
block, STATUS read until BUSY is 0 (a read of 0 before ``llr_ready`` rises fails) and
the next LLRs offered at once. ``make clear-rule`` runs it on the same bench builds,
and it passed on revisions A, B and C (30 trials each, 81 us). It is not a listed run
of revision A or B.

The listed runs of revision C passed at seeds 3 to 102 (Bench runs at further seeds).

Not checked
~~~~~~~~~~~

The run was not simulated on revision C's netlists or under the mutants. At about
five times the RTL's time a gate-level run should take about a minute for each of
the sign-off's eight starts. A stream of symbols shorter than twelve LLRs, which lies
outside the interface, a ``row_ready`` held low for longer than 300 cycles after the
clear, and a CONTROL.CLEAR performed in the last cycle of a sweep were not run.
