Ellijay-CE interface
====================

Ellijay-CE takes FFT samples and the detector's LLRs for one carrier and returns
the predicted channel rows of each resource block.
This manual gives what is seen at the ports and registers of the top level,
ellijay. The arithmetic behind the rows is in the specification
(Ellijay-CE specification, Fixed-point arithmetic).

Ports
-----

==================  =====  ====  ========  ============================================================
Port                Width  Dir   Clock     Use
==================  =====  ====  ========  ============================================================
clk                 1      in              core clock, 800 MHz
rst_n               1      in    async     core reset, active low
smp_valid           1      in    clk       sample valid
smp_first           1      in    clk       first subcarrier of a symbol
smp_data            256    in    clk       antenna a: I at [32a+15:32a], Q at [32a+31:32a+16]
llr_valid           1      in    clk       LLR valid
llr_first           1      in    clk       first subcarrier of a symbol
llr_data            160    in    clk       layer l at [40l+39:40l], LLR b of it at [40l+5b+4:40l+5b]
llr_ready           1      out   clk       LLR accepted when valid and ready are high
row_valid           1      out   clk       row valid
row_ready           1      in    clk       row taken when valid and ready are high
row_block           7      out   clk       resource block, 0 to 105
row_antenna         3      out   clk       antenna, 0 to 7
row_data            128    out   clk       user u: I at [32u+15:32u], Q at [32u+31:32u+16]
reg_clk             1      in              register port clock, 100 MHz, asynchronous to clk
reg_rst_n           1      in    async     register port reset, active low
reg_req             1      in    reg_clk   request
reg_ack             1      out   reg_clk   acknowledge
reg_write           1      in    reg_clk   1 for a write
reg_addr            8      in    reg_clk   register address
reg_wdata           32     in    reg_clk   write data
reg_rdata           32     out   reg_clk   read data, valid while reg_ack is high after a read
scan_en             1      in              scan shift enable, 0 in functional mode
scan_in             32     in              scan chain inputs
scan_out            32     out             scan chain outputs
==================  =====  ====  ========  ============================================================

Samples
-------

Samples are valid-only: one subcarrier a cycle at most, in subcarrier order, with
``smp_first`` on subcarrier 0 of each symbol. There is no back-pressure.
After a core reset, samples are taken from the sixth clk edge after ``rst_n``
rises, counting the first edge that samples ``rst_n`` high as the first. A sample at
an earlier edge is ignored, and so is every sample before the first ``smp_first``
taken. Samples may be sent during the initialization that follows the reset,
before ``llr_ready`` rises, and they count like any others.

LLRs
----

LLRs arrive for the same subcarriers in the same order, each symbol's subcarrier 0
with ``llr_first``. A sample must be at most 64 subcarriers ahead of the next LLR
still to be accepted, the samples of a symbol sent without LLRs not counted, and each
LLR must arrive at least one cycle after its own sample. An
``llr_first`` in the same cycle as its symbol's ``smp_first`` finds no counted
symbol start, so that symbol's LLRs are discarded. An LLR is taken in a cycle where ``llr_valid`` and ``llr_ready`` are both
high. ``llr_valid`` may rise and fall freely, and the data is not required to wait
for ready.

``llr_ready`` is low

* while the core is in reset, and until the initialization after it has finished,
  137 clk cycles after ``rst_n`` rises,
* while the next LLR would be 48 or more subcarriers after the oldest accepted
  subcarrier that the gain engine has not yet taken, or while a subcarrier whose
  sample was overwritten (Sample overwrite) waits, by the exact terms of the
  Ellijay-CE specification (Sequence numbers and stream alignment),
* during a clear, from the end of the open block until the clear has finished
  (Clear, below).

Stream alignment
~~~~~~~~~~~~~~~~

The top numbers samples from the first ``smp_first`` after a core reset and pairs
each LLR with the sample of the same number. The outcome in each case:

============================================================  ============================================================
Case                                                          Outcome
============================================================  ============================================================
LLRs before the first ``llr_first`` after reset               accepted and discarded
``llr_first`` after a counted ``smp_first``                   the stream aligns to that symbol
``llr_first`` with no counted ``smp_first`` since the last    the symbol's LLRs are accepted and discarded. MISMATCH is
one used (reset ended within the symbol)                      set if the stream was aligned
a symbol sent with no LLRs                                    skipped, no event
``llr_first`` before subcarrier 1,272 of the aligned symbol   MISMATCH is set. An open block is closed with dropped
                                                              subcarriers, and the stream realigns to the new symbol
an LLR past subcarrier 1,271 without ``llr_first``            MISMATCH is set, and the stream is out of alignment until
                                                              the next ``llr_first``
============================================================  ============================================================

Sample overwrite
~~~~~~~~~~~~~~~~

The sample delay holds 128 subcarriers. A subcarrier is dropped if the sample
113 subcarriers after its own has arrived before the engine comes to it: it leaves
its block's covariance and means unchanged, and if it is the block's last the
block's rows are still predicted and returned. OVERRUN is set and DROP_COUNT counts
it. A subcarrier whose sample has not yet arrived waits for it.
While ``row_ready`` is high and the samples keep within 64 subcarriers of the next
LLR still to be accepted, a
subcarrier is dropped only when the samples of a symbol sent without LLRs, or of
one whose LLRs are discarded, arrive while it waits. Those samples count toward the
overwrite but not toward the 64. When they arrive faster than one every 15 cycles they
can overwrite subcarriers still waiting, and at the carrier's rate of one every
22.4 cycles they do not. Every subcarrier that waits keeps its own LLRs and is
either applied or, where its sample was overwritten, dropped, also across a jump
of the sequence number to a later symbol start.

Rows
----

Rows of a block leave in antenna order 0 to 7, after the block's last subcarrier
in a symbol has been applied. The eight rows of a block are never interleaved with
another block's, and blocks may leave in another order than their LLRs.
``row_valid`` stays high and ``row_block``,
``row_antenna`` and ``row_data`` stay stable until the row is taken. A row FIFO of
16 entries absorbs back-pressure, and the engine does not start a block's last
subcarrier without room for its eight rows, so no row is lost however long
``row_ready`` is low. While rows wait, LLRs wait too, and their samples may be
overwritten (above).

With the engine otherwise idle and ``row_ready`` high, the eighth row of a block
leaves at most 64 cycles after the block's last LLR is accepted.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
   They must stay stable while ``reg_req`` is high.
2. The port raises ``reg_ack`` once the access is done. For a read, ``reg_rdata``
   holds the value from that edge until ``reg_ack`` falls.
3. The master lowers ``reg_req``.
4. The port lowers ``reg_ack``. The next request may follow in the next cycle.

An access takes about ten ``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` falling. The register is read or written
once per request, in the clk domain. ``reg_clk`` may stop once ``reg_ack`` has fallen.

Registers
~~~~~~~~~

``reg_addr`` is a word address. Unlisted addresses read 0 and ignore writes.
Fields not listed read 0.

=======  ================  ======  ==========  ===============================================================
Address  Name              Access  Reset       Fields
=======  ================  ======  ==========  ===============================================================
0x00     ID                RO      0x454C4A59  identification
0x01     CONTROL           WO      0           [0] CLEAR: writing 1 starts a clear. Reads 0
0x02     STATUS            RO      0           [0] BUSY: initialization or clear in progress,
                                               [1] ALIGNED: the LLR stream is aligned
0x03     EVENTS            RW1C    0           [0] OVERRUN: a subcarrier dropped because its sample was
                                               overwritten, [1] MISMATCH, [2] FLOOR (revisions B and D, reads 0
                                               in revision A). Writing 1 to a bit clears it
0x04     NOISE             RW      0x010000    [23:0] N0, Q2.22
0x05     COV_INIT          RW      0x20000     [19:0] initial covariance diagonal, Q2.17, written below 2^19
0x06     COV_SCALE         RW      0x7E00      [15:0] alpha squared, Q1.15
0x07     PROC_NOISE        RW      0x00800     [19:0] process noise q, Q2.17, written below 2^19
0x08     MEAN_SCALE        RW      0x7F00      [15:0] alpha, Q1.15
0x09     MODULATION        RW      0           [2l+1:2l] layer l: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
0x0A     DROP_COUNT        RO      0           [15:0] subcarriers dropped because their sample was
                                               overwritten, saturating at 65,535
0x0B     SUBCARRIERS       RO      0           [31:0] subcarriers completed, dropped ones and those that
                                               close a block cut short included, wrapping
=======  ================  ======  ==========  ===============================================================

A clear or a core reset sets DROP_COUNT and SUBCARRIERS to 0. A clear keeps the
other registers. The cycle at which a clear sets the counters is given under Clear,
below.

In revisions B and D, FLOOR is set when the variance floor replaces S of a
subcarrier that is not dropped, that is when S is below 2^18 (Ellijay-CE
specification, Revision B).
A dropped subcarrier or an idle engine never sets it. In revision A the bit reads 0
and writes to it are ignored.

Configuration registers are read by the engine as it goes. A write to NOISE or
MODULATION while blocks are open takes effect for later subcarriers and may give a
block a mix of old and new values, so change them only after a clear has begun or
while no LLRs are sent. MEAN_SCALE, COV_SCALE and PROC_NOISE are read as a block's
last update and prediction are made, after its last subcarrier is issued, so change
them only after a clear has begun or once every block sent has returned its rows.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================================  ===============================================================
Case                                                            Outcome
==============================================================  ===============================================================
EVENTS read in the cycle an event sets the bit                  the read returns the old value, and the bit is set afterwards
EVENTS write of 1 in the cycle the same event occurs            the event wins and the bit stays set
register access during the initialization sweep or a clear      served normally. A write to CONTROL.CLEAR while STATUS.BUSY
                                                                is 1 is ignored, except in the last cycle of a sweep (Clear,
                                                                below)
NOISE or MODULATION written during traffic                      takes effect for subcarriers issued afterwards
MEAN_SCALE, COV_SCALE or PROC_NOISE written during traffic      takes effect for predictions made afterwards. A block in
                                                                flight may take a mix of old and new values, even after its
                                                                last LLR has been taken
``rst_n`` asserted during an access                             ``reg_ack`` is raised during the reset only for an access that
                                                                the clk side performed before it, and once raised it stays
                                                                high until ``reg_req`` falls. An access that reached the clk
                                                                side before the reset is performed after it, again if it was
                                                                performed before, if ``reg_req`` is still high then. If
                                                                ``reg_req`` fell less than one reg_clk period and eight clk
                                                                cycles before ``rst_n`` rose, it may be performed again or
                                                                not. A read performed before the reset returns the value
                                                                read then, and
                                                                its repetition does not change ``reg_rdata``. The clk side
                                                                takes a request in one cycle outside reset and performs it in
                                                                the next, so a ``reg_ack`` that rises less than 16 clk cycles
                                                                after ``rst_n`` rises returns the value read before the reset,
                                                                even when the reset was released for a single cycle
``reg_rst_n`` asserted during an access                         ``reg_ack`` and ``reg_rdata`` fall to 0. A write already
                                                                passed to the clk side completes there. The port then takes a
                                                                request only after it has seen ``reg_req`` low, during the
                                                                reset or after it
``rst_n`` during traffic                                        open blocks are discarded, rows in the FIFO are lost,
                                                                ``llr_ready`` and ``row_valid`` fall in the cycle the reset
                                                                reaches the top and stay low until the initialization ends
==============================================================  ===============================================================

Clear
~~~~~

A write of 1 to CONTROL.CLEAR returns the filter state of every resource block to
its initial state (covariance diagonal COV_INIT, off-diagonal and means zero)
without a core reset. The clk side performs the write in one cycle between
``reg_req`` rising and ``reg_ack`` rising, at no stated cycle relative to the LLR
stream. A read of STATUS after the write returns BUSY 1 until the clear has
finished. The clear runs in two steps:

1. Drain. The top takes LLRs to the end of the open block and then holds
   ``llr_ready`` low. It waits until every accepted subcarrier has been issued, its
   block written back and 80 cycles have passed without a subcarrier sent to the
   gain and the lanes. Rows keep leaving as in normal operation.
2. Sweep. The gain writes COV_INIT into every covariance word and the lanes write
   zero means, as after a core reset (about 130 cycles). DROP_COUNT and SUBCARRIERS
   are set to 0 as the sweep starts. STATUS.BUSY returns to 0 when the sweep has
   finished, and ``llr_ready`` rises in the next cycle.

Rows in the row FIFO are kept, so a drained block's rows may leave during or after
the sweep while ``row_ready`` is low. A block is open while the stream is aligned
and the next subcarrier position in the symbol is not a multiple of 12.

During the drain, ``llr_ready`` in cycle n + 1 is high if there is room and either
a block is open and no LLR taken in cycle n is its twelfth without ``llr_first``, or
the LLR taken in cycle n carries ``llr_first`` or comes at a block boundary. Room is
as outside a clear (LLRs, above), counting an LLR taken in cycle n. A block is open
in cycle n if one is open once every LLR taken before cycle n has been placed, and
an LLR taken in cycle n comes at a block boundary if the stream is then aligned and
the next position is a multiple of 12. This holds in every revision.

An LLR taken while ``llr_ready`` is high that opens a block therefore keeps
``llr_ready`` high to that block's twelfth LLR, and ``llr_ready`` falls in the cycle
after the twelfth is taken. While there is no room it is low, and it
rises again when there is, to take the rest of the block. An LLR taken that
opens no block lets ``llr_ready`` fall in the next cycle, or in the cycle after if
it carries ``llr_first``. The drain does not end in a cycle in which an LLR is
taken, so every LLR taken before the fall is placed before the sweep.

``llr_ready`` falls for the clear once and then stays low until the clear has
finished. Only this fall shows at the ports on which side of the clear an LLR lies:
an LLR taken before it belongs before the clear, and an LLR taken after
``llr_ready`` rises again belongs after it. A fall inside a block for want of room
is followed by a rise, so it is not the fall for the clear.

The outcomes in every revision:

================================================  ============================================================
Case                                              Outcome
================================================  ============================================================
LLR taken while ``llr_ready`` is high that        the block is taken to its twelfth LLR, after a pause while
opens a block (``llr_first`` at a symbol start,   there is no room, applied from its state before the clear,
or a plain LLR at a block boundary)               and its rows are returned. The sweep follows its write-back
LLR inside the open block                         taken, and the block ends as above
LLR offered after ``llr_ready`` has fallen for    taken once ``llr_ready`` rises after the sweep, so its block
the clear                                         starts from COV_INIT and zero means
``llr_first`` that ends the open block early      MISMATCH is set and the open block is closed with dropped
                                                  subcarriers. The ``llr_first`` opens block 0 of its symbol,
                                                  which is taken to its twelfth LLR and applied before the
                                                  sweep, like any block opened before the clear
``llr_first`` whose symbol start was not counted  MISMATCH is set if the stream was aligned, and an open block
                                                  is closed with dropped subcarriers. ``llr_ready`` stays high
                                                  for one more cycle, so one more LLR can be taken and is
                                                  discarded, and then falls for the clear. This holds for an
                                                  ``llr_first`` in place of the twelfth LLR too
LLRs offered back to back while the stream is     discarded. ``llr_ready`` falls as the first of them is
out of alignment                                  placed, so they do not hold the clear off
block whose last subcarrier waits for row         the drain waits until ``row_ready`` gives the credit, the
credit when the clear is written                  subcarrier is issued and the block written back, and then
                                                  for 80 cycles after its beat. Its rows come from its state
                                                  before the clear, and every later visit of any block starts
                                                  from COV_INIT and zero means. A ``row_ready`` held low
                                                  therefore holds the clear off for as long as it is low
clear while there is no room                      ``llr_ready`` is already low. With a block open it rises once
                                                  there is room, takes the rest of the block and falls
                                                  after its twelfth LLR. With none open it stays low until the
                                                  clear has finished. The drain waits for every waiting
                                                  subcarrier
drained block with dropped subcarriers            each subcarrier dropped because its sample was overwritten
                                                  sets OVERRUN and is counted in DROP_COUNT when it is issued.
                                                  The subcarriers that close a block cut short set neither:
                                                  MISMATCH reports the block. DROP_COUNT is then set to 0
                                                  with SUBCARRIERS as the sweep starts. OVERRUN keeps its
                                                  value, as do MISMATCH and FLOOR
DROP_COUNT and SUBCARRIERS after the clear        every subcarrier accepted before the clear completes before
                                                  the counters are set to 0, so both read 0 after the clear
                                                  until subcarriers accepted after it complete. A read during
                                                  the drain returns the counts so far, and one performed in the
                                                  cycle they are set to 0 returns either the old value or 0
stream alignment across the clear                 kept. A clear leaves the alignment, the sample numbering and
                                                  a pending symbol start as they are, so STATUS.ALIGNED keeps
                                                  its value and the stream goes on after the sweep
COV_INIT written between two clears               the next sweep writes the new value. The sweep takes COV_INIT
                                                  as the register holds it while the sweep runs, so a write
                                                  while STATUS.BUSY is 1 may leave some blocks with the old
                                                  value and others with the new one. Write COV_INIT before the
                                                  CONTROL.CLEAR write
CONTROL.CLEAR written during the drain or the     ignored, as is one written during the initialization sweep
sweep                                             after a core reset. A clear that must take effect is written
                                                  after STATUS.BUSY reads 0. A write performed in the last
                                                  cycle of the sweep starts a new clear, so STATUS.BUSY may read
                                                  0 for one cycle between the two, and ``llr_ready`` is high
                                                  for one cycle, as at the start of any clear
``rst_n`` during the drain or the sweep           the reset wins. Open blocks and the rows in the row FIFO are
                                                  discarded, the clear is forgotten, every register returns to
                                                  its reset value and the initialization sweep follows the
                                                  release
``reg_rst_n`` during a clear                      the clear goes on. A CONTROL write already passed to the clk
                                                  side is performed
================================================  ============================================================

Symbols shorter than twelve LLRs lie outside this interface. Note that each one
whose start was counted opens block 0 again, so in every revision a stream of them
can hold the drain off for as long as it lasts.

Resets
------

=============  ==================  =======================================================================
Reset          Minimum length      While asserted
=============  ==================  =======================================================================
``rst_n``      8 clk cycles        ``llr_ready`` and ``row_valid`` low from the sixth clk edge after
                                   ``rst_n`` falls, registers at reset values
``reg_rst_n``  4 reg_clk cycles    ``reg_ack`` low and ``reg_rdata`` 0 from the third reg_clk edge after
                                   ``reg_rst_n`` falls
=============  ==================  =======================================================================

Both resets are asserted and released asynchronously. A reset of one domain
leaves the other running. The first access after ``reg_rst_n`` may start in the
cycle after its release. The first LLR after ``rst_n`` is taken once
``llr_ready`` rises.
