Ellijay-CE specification
========================

Ellijay-CE is the uplink MU-MIMO channel tracker of a high-speed-rail 5G baseband.
It tracks the channel of eight receive antennas and four layers over the 106
resource blocks (1,272 subcarriers) of one 40 MHz carrier at 30 kHz spacing.
Each antenna-user channel is an AR(1) state per resource block.
A Kalman filter updates it on every subcarrier from the detector's soft decisions, and the
predicted channel rows of a block are returned to the detector as soon as the
block's last subcarrier has been applied.

The covariance recursion depends only on the soft decisions, so one gain engine
computes the Kalman gain for all antennas and four lanes apply it to two antennas
each.
The design is hardened in three levels on ASAP7 at 800 MHz (SS, 0.63 V, 100 C).
Ports and registers as seen by software and by the detector are specified in the
interface manual (Ellijay-CE interface).

Levels
------

========  ==========================  ==========  ================================================  =====================================
Level     Instances                   Cells       Contents                                          Macros
========  ==========================  ==========  ================================================  =====================================
ellijay   top                         9,000       LLR regrouping buffer, soft-symbol builder,       3 x fakeregfile_128x64
                                                  issue controller, broadcast, row FIFO,
                                                  register port
gain      u_gain                      26,000      covariance prediction, Riccati update,            5 x fakeram7_128x64
                                                  reciprocal, gain
lane      u_lane0 to u_lane3          19,000      sample delay, innovation, mean update,            1 x fakeregfile_128x64,
                                                  prediction (antennas 2k and 2k+1)                 4 x fakeram7_128x64
========  ==========================  ==========  ================================================  =====================================

The cell figures were the plan's first estimates. The first synthesis gave 25,635
cells for the gain, 17,448 for each lane and 15,746 for the top, 111,173 in all
against the planned 111,000. The top's own share is larger than estimated, chiefly
because of the 16-row FIFO (2,346 flops with its output register) and the beat
registers, and the lanes' share smaller. These counts are the planned sizes from now
on. GAIN_MULTIPLIERS stays at 8, at which the total lies 0.2% from the plan.

Signal model
------------

For one resource block, antenna r and subcarrier k the sample is

.. math::

   y_{r,k} = \sum_{l=0}^{3} s_{l,k} h_{r,l} + n_{r,k}

where the transmitted symbol of layer l has soft mean a_l and variance v_l from
the detector's LLRs, and n has variance N0.
The channel power of every layer is normalized to one by the receiver's gain
control, so the innovation variance does not depend on the antenna:

.. math::

   S = a^T P a^* + N_0 + \sum_l v_l

P is the 4x4 Hermitian covariance of the channel row of the block, shared by all
eight antennas. Per subcarrier the engine forms

.. math::

   g = P a^*, \quad r = 1/S, \quad K = r g, \quad P' = P - r\,g g^H

and every antenna applies the same gain K to its own innovation
e_r = y_r - a^T h_r, so h_r' = h_r + K e_r.
After the last subcarrier of a block in a symbol the state is predicted to the
next symbol with the AR(1) coefficient alpha and process noise q:
h <- alpha h and P <- alpha^2 P + q I.
The predicted means of the eight antennas are the rows returned to the detector.

Fixed-point arithmetic
----------------------

Every result below is defined exactly, so the reference model and the RTL agree
bit for bit.
A quantity that is a sum of products is formed at full precision and rounded
once.

Notation:

* ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s``: round half up, arithmetic shift. ``rnd(x, 0)`` is x.
* ``satN(x)`` clamps x to the signed N-bit range, ``usatN(x)`` to 0 to 2^N - 1.
* ``QI.F`` is a two's-complement number with F fraction bits (unsigned where stated).
* Complex values are pairs (re, im). A complex product is
  ``(ar*br - ai*bi, ar*bi + ai*br)`` formed exactly.

Word formats
~~~~~~~~~~~~

================  ======  ===================  ==================================================
Quantity          Bits    Format               Notes
================  ======  ===================  ==================================================
sample y          16+16   Q2.13 signed         I in the low half of each antenna's 32 bits
LLR               5       signed integer       LSB 0.5 nat, positive means bit 0
tanh table t      8       Q0.7 signed          -127 to 127
soft mean a       16+16   Q2.13 signed
soft variance v   16      Q2.14 unsigned
covariance diag   20      Q2.17 signed         held at 0 or above
covariance off    20+20   Q2.17 signed         upper triangle only, P_ji = conj(P_ij)
g                 20+20   Q2.17 signed
S                 28      Q6.22 unsigned       saturated at 0 and at 2^28 - 1
r                 19      Q5.14 unsigned
gg                20+20   Q2.17 signed         outer product g g^H, upper triangle
K                 20+20   Q4.15 signed
mean h            16+16   Q2.13 signed
innovation e      18+18   Q4.13 signed
alpha, alpha^2    16      Q1.15 unsigned       MEAN_SCALE, COV_SCALE registers
q                 20      Q2.17 unsigned       PROC_NOISE register, below 2^19
N0                24      Q2.22 unsigned       NOISE register
================  ======  ===================  ==================================================

Soft-symbol builder
~~~~~~~~~~~~~~~~~~~

Layer l takes ``llr_data[40l+39:40l]`` as eight LLRs, LLR b at bits ``[40l+5b+4:40l+5b]``.
The bit order is that of the 3GPP QAM mappings (TS 38.211, Modulation mapper):
even bits b0, b2, b4, b6 belong to the in-phase axis and odd bits b1, b3, b5, b7 to the
quadrature axis.
The modulation of each layer is set by the MODULATION register: m = 1, 2, 3, 4 bits
an axis for QPSK, 16QAM, 64QAM and 256QAM.
Unused LLRs are ignored.

Each LLR L gives ``t = T[L]``, with T the rounded value of 127 tanh(L/4):

==========  ===================================================================================
L           -16 to -1
T[L]        -127 -127 -127 -127 -126 -126 -125 -124 -122 -120 -115 -108 -97 -81 -59 -31
L           0 to 15
T[L]        0 31 59 81 97 108 115 120 122 124 125 126 126 127 127 127
==========  ===================================================================================

For one axis with sign value t0 and magnitude values t1 to t(m-1) (bits b0, b2, b4, b6
for I and b1, b3, b5, b7 for Q), the expected magnitude E and the second moment F are
formed in Q.7 by the recursion of the Gray mapping::

    E = 128; F = 128
    for k = m-2 down to 0:
        c = 2^(m-1-k)
        p = (t[k+1] * E) >>> 7
        F = c*c*128 - 2*c*p + F
        E = c*128 - p
    mu = (t0 * E) >>> 7

The assignments are made in the order shown (F uses the old E through p).
With both axes done, the layer's outputs are::

    V  = max(F_I + F_Q - ((mu_I*mu_I + mu_Q*mu_Q) >>> 7), 0)
    a  = (rnd(mu_I * G[m], 9), rnd(mu_Q * G[m], 9))     Q2.13
    v  = usat16(rnd(V * H[m], 9))                        Q2.14

====  ========  ======  ======
m     Mapping   G[m]    H[m]
====  ========  ======  ======
1     QPSK      23170   32768
2     16QAM     10362   6554
3     64QAM     5056    1560
4     256QAM    2513    386
====  ========  ======  ======

G is 2^15 over the root of the constellation's mean energy (2, 10, 42, 170) and H is
2^16 over that energy, both rounded.

Gain engine
~~~~~~~~~~~

The covariance is held as 16 reals in this order, real k at bits ``[20k+19:20k]`` of a
320-bit word: d0, d1, d2, d3, then re and im of P01, P02, P03, P12, P13, P23.
Word w of the five covariance memories holds bits ``[64w+63:64w]``.

Given a (four complex) and v (four reals) of a subcarrier:

1. ``g_i = sat20(rnd(sum_j P_ij conj(a_j), 13))`` for each of re and im, with
   ``P_ii = (d_i, 0)`` and ``P_ji = conj(P_ij)``.
2. ``X = sum_i (a_i.re*g_i.re - a_i.im*g_i.im)`` and
   ``S = usat28(rnd(X, 8) + N0 + (sum_l v_l << 8))``, clamped at 0 from below.
3. ``r = recip(S)`` below, or 0 when the subcarrier is dropped.
4. ``q_ii = sat20(rnd(g_i.re^2 + g_i.im^2, 17))`` and for i < j
   ``q_ij = sat20(rnd(g_i conj(g_j), 17))`` for re and im.
5. ``d_i' = min(max(d_i - rnd(r*q_ii, 14), 0), 2^19 - 1)`` and
   ``P_ij' = sat20(P_ij - rnd(r*q_ij, 14))`` for re and im.
6. ``K_i = sat20(rnd(r*g_i, 16))`` for re and im.

After the update of a block's last subcarrier in a symbol (dropped or not) the
covariance is predicted and written back::

    d_i'' = min(rnd(d_i' * COV_SCALE, 15) + PROC_NOISE, 2^19 - 1)
    P_ij'' = sat20(rnd(P_ij' * COV_SCALE, 15))          re and im

The initial covariance is ``d_i = COV_INIT`` and ``P_ij = 0``.

Range of S
~~~~~~~~~~

S must hold the largest value that four layers of any modulation give with any
covariance that the registers allow, because a saturated S gives an r that is too
large and P' is then no longer positive definite. The bound follows from the
saturation of g in step 1, which holds whatever COV_INIT, PROC_NOISE, COV_SCALE
and the updates make of P:

* Each of g_i.re and g_i.im lies within -2^19 to 2^19 - 1, that is within 4.0.
* The largest soft-mean component that the builder gives is 9,311 (1.137), for
  256QAM with full-strength LLRs on the outer points.
* X is therefore at most 8 x 9,311 x 2^19, and ``rnd(X, 8)`` at most 152,551,424
  (36.37).
* N0 is at most 2^24 - 1 and each soft variance at most 2^16 - 1, so the other
  two terms add at most 16,777,215 and 67,107,840 (4.0 and 16.0).

S is then at most 236,436,479 (56.37), which six integer bits hold. S keeps the 22
fraction bits of N0, so it is Q6.22 in 28 bits. The quadratic term of the bound
is all but reached. With COV_INIT at 2^19 - 1 and four layers of 256QAM whose every
t is -127, each layer's a is (-9311, -9311) and g saturates at (-2^19, 2^19 - 1).
X is then 39,053,127,300 and ``rnd(X, 8)`` is 152,551,279, 145 below its bound.
Only soft means outside the builder's range, which the gain's own ports accept,
reach the saturation at 2^28 - 1. As an example, with the reset
configuration (P = I) a subcarrier of four layers gives S of up to about 7.2 for
16QAM, 9.3 for 64QAM and 10.6 for 256QAM.

Reciprocal
~~~~~~~~~~

``recip(S)`` approximates 2^36 / S in Q5.14 with a seed table and one Newton step:

1. If S = 0 the result is 2^19 - 1.
2. n is the number of leading zeros of the 28-bit S, ``z = S << n`` and
   ``m = z[27:12]``, so m lies in 2^15 to 2^16 - 1.
3. ``i = m[14:8]`` and ``y0 = floor(2^31 / (32768 + 256 i + 128))``, a 16-bit seed.
4. ``p = m * y0``, ``d = 2^32 - p``, ``y1 = min((y0 * (d >> 16)) >> 15, 2^16 - 1)``.
5. For n < 7 the result is ``y1 >> (7 - n)``. Otherwise it is ``min(y1 << (n - 7), 2^19 - 1)``.

r is Q5.14, so its resolution is fixed while S grows. Against 2^36 / S the result
is low by at most 0.10% (0.04% on average) for S from 8.0 to 16.0, which covers the
example above, and by at most 0.34% (0.14% on average) for S from 32.0 to the bound.
K and the decrement ``r*q`` carry the same relative error, so the gain is slightly
low and P slightly high. r exceeds 2^36 / S by at most 0.003%, from the Newton step.
A wider r would widen the pool's 20-bit operand, so r and K keep their formats.

The reciprocal has its own two multipliers, which are not part of the gain
engine's pool of N.

Lanes
~~~~~

Lane k serves antennas 2k and 2k + 1. For antenna r of the lane, with its mean
row h_r (four complex) and sample y_r:

1. ``e_r = sat18(y_r - rnd(sum_l a_l h_rl, 13))`` for re and im.
2. For a subcarrier that is not the block's last:
   ``h_rl' = sat16(h_rl + rnd(K_l e_r, 15))``.
3. For the block's last subcarrier:
   ``ae_r = sat18(rnd(MEAN_SCALE * e_r, 15))`` and
   ``h_rl'' = sat16(rnd(MEAN_SCALE * h_rl, 15) + rnd(K_l ae_r, 15))``.
   The predicted row h'' is both written back and returned to the detector.

A dropped subcarrier reaches the lanes with K = 0, so it changes no mean, and a
dropped last subcarrier still predicts and returns its rows.
The initial means are zero.

Sequence numbers and stream alignment
-------------------------------------

Samples and LLRs carry no tag, so the top numbers them.

* After a core reset, the top and every lane ignore samples until the first
  ``smp_first``. That sample has sequence number 0, and each later valid sample
  has the next number. W is the count of samples numbered so far, modulo 2^16.
* Each lane writes its 64 bits into its sample delay at the sample's number
  modulo 128.
* Each numbered ``smp_first`` leaves its number as the pending symbol start,
  replacing an older one.
* After a core reset the LLR stream is out of alignment, and accepted LLRs are
  discarded until an ``llr_first``. At an accepted ``llr_first`` with a pending
  symbol start, the LLR takes that number, the pending start is consumed and the
  stream is aligned. Because samples lead LLRs by less than a symbol, the pending
  start always belongs to the LLR's own symbol. A symbol sent without LLRs (a
  reference-signal symbol) is therefore skipped without any event.
* At an ``llr_first`` with no pending symbol start, the symbol's own ``smp_first``
  was not counted, so that symbol's LLRs are discarded. MISMATCH is set if the
  stream was aligned.
* In alignment, each accepted LLR takes the next number j and its position
  p (0 to 1,271) in the symbol: block ``p / 12`` and subcarrier ``p mod 12``.
  It is written to the regrouping buffer at ``j mod 128``.
* An ``llr_first`` before position 1,272 of the aligned symbol, or an LLR after
  position 1,271 without ``llr_first``, sets MISMATCH. If a block is open then, the
  top first closes it with dropped subcarriers up to its twelfth. A missing
  ``llr_first`` leaves the stream out of alignment until the next one.

An LLR is accepted in a cycle where ``llr_valid`` and ``llr_ready`` are both high.
``llr_ready`` is a register. It is low during a clear, until the memories are
initialized, and in cycle n + 1 unless the input had room
in cycle n. Let m be the next sequence number after the LLRs already placed, plus
the LLRs taken and not yet placed (the one in the LLR register and one taken in
cycle n). The input has room when all of these hold:

* m is less than 48 above the oldest subcarrier that had been accepted and not
  issued in cycle n - 1,
* m is less than 48 above the subcarrier that waits as B of a pair frame for its
  launch, whose sample is checked at that launch,
* no stale subcarrier waits to be issued or, as B of a pair frame, to be read from
  the regrouping buffer, and
* at most seven blocks would be queued, counting the LLRs not yet placed.

Pair frames issue two blocks side by side, so the accepted subcarriers that wait
are not contiguous, and the rule is a span, not a count. While subcarrier j waits,
the next LLR to be taken is at most j + 48 and the samples, at most 64 ahead of it,
reach j + 112 at most, so no subcarrier of a stream that keeps its samples within 64 of the next LLR is
dropped.
Samples of a symbol sent without LLRs, or of one whose LLRs are discarded, advance
W with no LLR taken. Subcarriers still waiting then become stale and are dropped
if those samples come faster than the engine issues the waiting subcarriers.

The stale term protects the buffer words. The LLR at a symbol start takes the
pending start, which can lie far ahead of m, but an LLR is taken only after its own
sample, so its number is below W when it is placed. While the oldest waiting
subcarrier j is not stale, W is at most j + 113, and every LLR taken is numbered at
most j + 115, below the next use of j's word. A stale subcarrier holds ``llr_ready``
low until it has been issued and its word read. None of these terms waits for an
LLR, because every subcarrier that holds ``llr_ready`` low has been accepted and can
be issued without another.

Issue rules
~~~~~~~~~~~

The issue controller at the top chooses the next subcarrier for the engine.
Only the two oldest blocks that still have subcarriers to issue are eligible, and
a block's subcarriers are issued in order. A subcarrier j may be issued when

* its LLR has been accepted,
* its sample has arrived, that is W > j,
* for a block's last subcarrier, the row FIFO has eight free places after those
  reserved for rows still in flight, and no other block's last subcarrier is in
  the same frame,
* for a block's first subcarrier, its context slot is free (below), no older block
  with the same block number is still open, and the last beat of any earlier block
  with that number was at least 63 cycles ago, so its write-back has landed.

A subcarrier is dropped if sample j + 113 arrived before it is issued, since the lanes
read sample j up to 15 cycles after the issue decision and sample j + 128 overwrites
it. It is then issued with the drop flag, its gain is zero and its covariance is
unchanged, the OVERRUN event is set and DROP_COUNT counts it.
The rule is kept exactly however long a subcarrier waits: the top marks a buffered
subcarrier as stale when sample j + 113 arrives (or when it is written after that),
so no comparison of wrapping counters decides it.

Gain engine schedule
--------------------

The engine has a pool of N = GAIN_MULTIPLIERS real multipliers (20 x 20 bits,
signed), planned 8. The schedules below are for N = 8, the only value that the RTL
implements. Any other value stops elaboration.
A subcarrier needs 120 products: 56 for g, 8 for S, 32 for g g^H, 16 for the
update and 8 for K.
The loop through g, S, the reciprocal and the update is the critical recursion.
Forming g g^H alongside S and the reciprocal leaves only 16 products between r and
the next covariance, which is what lets a single block close its loop in 18 cycles.

The engine runs in frames. A single frame takes one subcarrier and lasts 18
cycles. A pair frame takes one subcarrier from each of two blocks, A at cycle 0 and
B at cycle 7, and lasts 30 cycles, so two blocks together keep all eight
multipliers busy and one subcarrier completes every 15 cycles.
Each beat reaches the engine four cycles before its program's cycle 0, which
gives a block's first subcarrier time to load its covariance.

A product issued in cycle c is registered at c + 1 and its rounded sum is usable
as an operand at c + 2. The reciprocal takes four cycles from the S register.

Single frame (N = 8):

=========  ===============================  ===========
Cycle      Products                         Result
=========  ===============================  ===========
0 to 6     g (56)                           g at 8
8          S (8)                            S at 10
9 to 12    g g^H (32)
10 to 13   reciprocal                       r at 14
14         K (8)                            K at 16
15, 16     update (16)                      P' at 18
=========  ===============================  ===========

Pair frame (N = 8):

=========  =======================  =========  ==========================
Cycle      Products                 Cycle      Products
=========  =======================  =========  ==========================
0 to 6     A: g (56)                20 to 23   B: g g^H (32)
7          B: g, first 8            24, 25     A: update (16)
8          A: S (8)                 26, 27     B: update (16)
9 to 14    B: g, last 48            28         A: K (8)
15         A: g g^H, first 8        29         B: K (8)
16         B: S (8)
17 to 19   A: g g^H, last 24
=========  =======================  =========  ==========================

A's r is ready at cycle 14 and B's at 22, A's covariance at 27 and B's at 29,
before their next g at 30 and 37.
The single-block loop is 18 cycles against the carrier's 22.4, and at N = 6 the same
order needs 24, which is why N = 6 is excluded.

Beat timing
~~~~~~~~~~~

A beat is on the partition pins (``iss_valid`` high) in one cycle t, and the same
beat reaches the gain and all lanes in that cycle. Program cycle 0 of that
subcarrier is t + 5: the partition registers the beat at t + 1, four cycles ahead
of its program.

* A single frame has one beat, phase 0, and the next beat is at t + 18 or later.
* A pair frame has a beat of phase 1 at t and one of phase 2 at t + 7, and the next
  beat is at t + 30 or later.
* The gain vectors leave the gain in beat order, one ``gain_valid`` cycle each, and
  the top passes them to the lanes in that order.
* Every effect of a beat on the memories, and its rows, is complete within 64 cycles
  of the beat. The top pulses ``clear`` only after 80 cycles without a beat.

Context slots
~~~~~~~~~~~~~

The gain and each lane hold the working state of three blocks in context slots.
Block number b (counted by the top from reset) uses slot b mod 3.
A block's first beat reads its covariance (gain) or means (lanes) into the slot.
After its last update the state leaves the slot through a write-back register,
where the gain predicts the covariance and the lanes form the predicted rows.
A slot may be named by a block's first beat no earlier than 34 cycles after the
beat of the previous block's last subcarrier in that slot.

Latency
~~~~~~~

From the cycle a block's last LLR is accepted to its eighth row at the pins, with
the engine otherwise idle and ``row_ready`` high:

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
LLR register and buffer write                                   1
issue decision                                                  1
launch register                                                 1
buffer read and LLR register                                    2
soft-symbol builder, four layers a cycle apart through four     7
stages
beat register and broadcast register                            2
partition input register and lead before the program            5
gain program to K at the gain's pins                            16
K through the top's register to the lanes' input registers      2
prediction, ceil(32/M) at M = 6                                 6
row window, opened in the next cycle, lane 3's second row in    9
its eighth cycle and the lane's row register
row merge, FIFO and output register                             3
Total                                                           55
==============================================================  ======

The bench measures it (block_latency_cycles), against the limit of 64.

Lanes
-----

Each lane has M = 6 real multipliers (20 x 18 bits). A subcarrier needs 64
products in a lane (16 for each antenna's innovation and 16 for its update), and the
last subcarrier of a block 20 more for alpha h and alpha e before K arrives, then
32 for the prediction.
The update of subcarrier k and the innovation of k + 1 of the same block must
both fit between two of its gains, 18 cycles apart in single frames.

A lane runs one task at a time, and a prediction takes six cycles of its
multipliers, so two of its predictions complete at least six cycles apart. They
come that close when two blocks' last subcarriers are issued 18 cycles apart and
the innovation of the later one runs ahead of the earlier block's prediction,
which then waits until the later block's gain has arrived. The four lanes run the
same tasks in the same cycles, so they complete every prediction together.

The rows of a block leave in a window of eight cycles. It opens in the cycle after
the prediction completes, or as the previous block's window ends if that is later.
A block is delayed by at most two cycles, because a third prediction needs a
write-back register that only an ended window frees. Lane k sends antenna 2k in
cycle 2k of the window and antenna 2k + 1 in the next, so the eight rows of a
block reach the top in antenna order, one a cycle, and never interleave with
another block's rows. A write-back register is freed once its means are written
and its window has ended, so in the same cycle in every lane.

Memories
--------

=====================  ===========================  =====  ======  ===================================================
Use                    Macro                        Count  Level   Word
=====================  ===========================  =====  ======  ===================================================
regrouping buffer      fakeregfile_128x64 (1R1W)    3      top     160 LLR bits and a 32-bit tag, by sequence number
covariance             fakeram7_128x64              5      gain    320 bits of one block, by block number
sample delay           fakeregfile_128x64 (1R1W)    1      lane    2 antennas of I and Q, by sequence number
means                  fakeram7_128x64              4      lane    256 bits: 2 antennas x 4 users of I and Q
=====================  ===========================  =====  ======  ===================================================

Every memory is used through a wrapper, ``sram_sp_128x64`` or ``sram_1r1w_128x64``,
with a read latency of one cycle. The behavioural models are the project's own.
The tag of a regrouping buffer word is the 16-bit sequence number, the 7-bit block
number, the 4-bit subcarrier, and flags for last and drop. A regrouping buffer word
is written again only after its subcarrier has been read, which the room rule of
``llr_ready`` ensures (Sequence numbers and stream alignment). A backward jump of
the sequence number is the one exception. The older blocks' unissued words are then
no longer trusted and their subcarriers are issued as empty drops.

Initialization and clear
~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset the gain writes the initial covariance into all 128 words and
each lane writes zero means, which takes 130 cycles. On a clear command the top
accepts LLRs to the end of the open block, holds ``llr_ready`` low, waits until every
accepted subcarrier has been issued and every block written back, and then starts
the same sweep in the gain and the lanes together. ``llr_ready`` rises when both
have finished.

The clear control waits in DRAIN until the input side has drained. In cycle n let
``accept`` be ``llr_valid && llr_ready`` (``llr_accept`` at the clear control), and
let ``aligned_next`` and ``sub_next`` be the alignment and the subcarrier position
once the LLR register's LLR has been placed. ``quiet`` restarts in every cycle in
which the launch register, a beat stage or the issue register holds a subcarrier.
The decision is::

    drained = !block_open && !llr_busy && !llr_accept && !launch_valid
              && blocks == 0 && quiet >= 79

An LLR taken in the decision cycle and a launch in the launch register show in no
other term in that cycle, so both are tested directly. The clear pulse leaves in
the next cycle, 80 cycles after the last beat. During DRAIN, ``llr_ready`` in cycle
n + 1 is ``accept_enable && room && open_after``, where::

    open_after = (aligned_next && sub_next != 0 && !(accept && sub_next == 11))
                 || (accept && (llr_first || (aligned_next && sub_next == 0)))

A block opened by an LLR taken while ``llr_ready`` is high, at a symbol start or a
block boundary, therefore keeps ``llr_ready`` high to its twelfth LLR unless the
input has no room, and is issued and written back before the sweep. An LLR that
opens no block lets ``llr_ready`` fall in the next cycle, or one cycle later if it
carries ``llr_first``, so LLRs discarded back to back cannot hold the clear off.
Every revision has this decision and this rule. The outcome of each case at the
ports is given in the interface manual (Ellijay-CE interface, Clear).

Resets
------

=============  =========  ===================================================================  ======================
Reset          Domain     Effect when asserted alone                                           Minimum length
=============  =========  ===================================================================  ======================
``rst_n``      clk        every clk register of every level that has a reset to its reset      8 clk cycles
                          value (those without one are listed below), open blocks discarded,
                          the LLR stream out of alignment, the sweep on release
``reg_rst_n``  reg_clk    the register port's reg_clk side: ``reg_ack`` low, request and        4 reg_clk cycles
                          read data cleared
=============  =========  ===================================================================  ======================

Each reset is asserted and released asynchronously at its pin and enters its
domain through a two-stage synchronizer. The clk reset then reaches every level
through three register stages: two at the top and the partition's own input
register, or three at the top for the top's own logic. Every level therefore
leaves reset on the same edge.
Every level takes samples from the sixth clk edge after ``rst_n`` rises, counting
the first edge that samples ``rst_n`` high as the first. The top clears its
sample register in reset. A lane registers its sample pins without reset, so it
drops the sample held in that register in its first cycle out of reset.
Every flip-flop is a scan flop, and every reset is synchronous. Clock gates are
enabled while their domain is in reset, so the flops behind them see two edges in
reset.

Besides data registers, these clk registers have no core reset:

* the register port's clk-side acknowledge (``ack``), its read data (``held_data``)
  and its copy of the command (``captured_*``), so that an access performed before
  the reset is acknowledged and a read returns the value read then (Register file
  and register port),
* the two stages of the request synchronizer, which follow the reg_clk side through
  the reset,
* a lane's pin registers, among them those of the sample pins (``smp_valid_q``,
  ``smp_first_q``, ``smp_data_q``), which are the reason for the dropped sample
  above.

The minimum length of ``rst_n`` is the synchronizer (2), the distribution (3), the
clock gate's latch and two edges in reset (3), so 8 cycles. That of ``reg_rst_n`` is
the synchronizer (2) and two edges (2).

Partition interfaces
--------------------

Every partition port is registered on both sides. An output is driven by a
flip-flop and an input goes to a flip-flop through no logic. The one exception is
the variance floor's engage pulse from the gain (``spare_out[0]`` in revision B,
``floor_engage`` in revision D), which leaves the zero test without a register
and is registered at the top.

Common ports of both partitions:

==============  =====  ====  ==========================================================
Port            Width  Dir   Use
==============  =====  ====  ==========================================================
clk             1      in    core clock
reset           1      in    synchronous reset from the top, active high
scan_en         1      in    scan shift enable
scan_in         C      in    scan chain inputs (C = 5)
scan_out        C      out   scan chain outputs
spare_in        2      in    spare boundary inputs, unused in revision A
spare_out       2      out   spare boundary outputs, low in revision A
clear           1      in    one-cycle pulse that starts the initialization sweep
ready           1      out   high once the sweep after reset or clear has finished
==============  =====  ====  ==========================================================

The beat, sent by the top to the gain and all lanes in the same cycle:

==============  =====  ==========================================================
Port            Width  Use
==============  =====  ==========================================================
iss_valid       1      a subcarrier beat
iss_phase       2      0 single, 1 pair A, 2 pair B (gain only)
iss_slot        2      context slot, block number modulo 3
iss_block       7      resource block (memory address)
iss_first       1      first subcarrier of the block in this symbol
iss_last        1      last subcarrier of the block in this symbol
iss_drop        1      dropped subcarrier (gain only)
iss_seq         7      sequence number modulo 128 (lanes only)
iss_mean        128    soft means, layer l re at [32l+15:32l], im at [32l+31:32l+16]
iss_var         64     soft variances, layer l at [16l+15:16l] (gain only)
==============  =====  ==========================================================

The gain vector, from the gain to the top and from the top to all lanes:

==============  =====  ==========================================================
Port            Width  Use
==============  =====  ==========================================================
gain_valid      1      K of the next beat in issue order
gain_k          160    K, layer l re at [40l+19:40l], im at [40l+39:40l+20]
==============  =====  ==========================================================

Gain only: ``cfg_noise[23:0]``, ``cfg_cov_init[19:0]``, ``cfg_cov_scale[15:0]``,
``cfg_proc_noise[19:0]`` in, and ``gain_valid``, ``gain_k`` out.
``spare_out[0]`` carries the variance floor's engage pulse in revision B. Revision
D's gain has one more output, ``floor_engage``, for that pulse, and leaves
``spare_out`` low (Revision D).

Lane only, besides the beat and the gain vector in:

===============  =====  ====  =====================================================
Port             Width  Dir   Use
===============  =====  ====  =====================================================
lane_index       2      in    the lane's position, tied at the top
cfg_mean_scale   16     in    alpha
smp_valid        1      in    sample valid, south edge
smp_first        1      in    first sample of a symbol, south edge
smp_data         64     in    the lane's two antennas, south edge
row_valid        1      out   a predicted row
row_antenna      1      out   0 for antenna 2k, 1 for 2k + 1
row_block        7      out   resource block
row_data         128    out   user u re at [32u+15:32u], im at [32u+31:32u+16]
===============  =====  ====  =====================================================

Register file and register port
-------------------------------

The registers are in the clk domain and are listed in the interface manual.
The register port is a four-phase handshake synchronous to ``reg_clk``.
The reg_clk side registers the request with its address, direction and data, and
passes it to the clk side through a two-stage synchronizer.
The address, direction and data are held while the request is high, so the clk side
takes them as qualified data.
The clk side takes the request in one cycle and performs the access in the next, and
does neither in a cycle of reset. It then raises its acknowledge, which returns
through another synchronizer, and lowers it once the synchronized request has
fallen. Read data is written into a clk register (``held_data``) only in the cycle
in which the acknowledge rises, and is captured by the reg_clk side when the
synchronized acknowledge rises.

``rst_n`` clears the record that the clk side has performed the access, but not the
acknowledge, which still falls only after the request. An access performed before
the reset is therefore acknowledged as usual, and a request that the clk side's
synchronizer still shows when the reset ends is performed again without writing
``held_data``, so a read returns the value read before the reset. That request may
already have fallen at ``reg_req``, and the interface manual gives the window
(Ellijay-CE interface, Where requests meet). An access taken but not yet performed is performed after the
reset.

The crossing waiver of ``held_data`` as qualified data, and the clk to reg_clk
maximum delay without a hold check, rest on ``held_data`` being stable whenever the
reg_clk side may load it. The acknowledge rises only for a request that the reg_clk
side holds high with ``reg_ack`` low, once both stages of the acknowledge's
synchronizer hold 0, and it falls only after that request has fallen. The reg_clk side loads
``reg_rdata`` at the third reg_clk edge after the acknowledge rises at the earliest,
so ``held_data`` is written at least two reg_clk periods before the load, and it
cannot change again until the request has fallen and a new one has been taken.
``reg_rst_n`` clears the request and ``reg_ack``. An access that the clk side has
taken is completed, and its acknowledge falls within four clk cycles of the
request's fall. A new request is taken only after the synchronized acknowledge has shown
low, and only once ``reg_req`` has been seen low.

Test
----

Full scan: every flip-flop except the two synchronizer stages of each crossing is a
scan flop on a chain, stitched by placement at each level. The clk chains are
balanced within 10% of each other and the reg_clk domain has its own chain.
The chain counts follow from the scan flops of each level at the first placement
(gain 4,334, lane 4,212, top 4,822 on clk), so that the 26 clk chains come out
between 804 and 867 flops long, 8% apart.

==========  ===============  ========================
Level       clk chains       reg_clk chains
==========  ===============  ========================
ellijay     6                1
gain        5                0
lane        5 (each copy)    0
==========  ===============  ========================

The top's ports ``scan_in[31:0]`` and ``scan_out[31:0]`` carry them: bits 0 to 4
the gain's, 5 to 24 the lanes' (five a lane in order), 25 to 30 the top's clk
chains and 31 the reg_clk chain.
Clock gates are ICGx1_ASAP7_75t_R or larger behind the wrapper ``clock_gate``, with
their test enable on ``scan_en``.

Revision B
----------

Revision B is a metal-only change on the frozen placement and clock tree of
revision A. It adds a variance floor in the gain and a sticky FLOOR bit at the top,
each built from spare cells that revision A already holds, and each proved against
its RTL patch in ``eco/``. The testbench and the reference model take revision B
with the plusarg ``+revision=B``.

Variance floor
~~~~~~~~~~~~~~

The floor engages in a cycle where the flag that marks S valid (``s_valid``, set
for one cycle for a subcarrier that is not dropped) is high and ``S[27:18]`` is
zero, that is for S below 2^18 (0.0625). The requirements name the top six bits of
S. The floor keeps the threshold that those bits give in a 24-bit S with the same
22 fraction bits, because widening S must not change when the floor engages, so
the floor is defined by this value and not by a count of bits (Design review,
row 44). The reciprocal then receives S with its low 18 bits forced to one,
so that step 3 of the gain engine becomes ``r = recip(2^18 - 1)`` (262,136) for every
S below 2^18. S of 2^18 or more is used as it stands. S of exactly 2^18 - 1
engages the floor and keeps its value. A dropped subcarrier has S not valid and
is never floored, and its r stays 0. Between subcarriers the S register keeps its
last value while the valid flag is low, and the floor does not engage.

Revision A already forms the zero test of ``S[27:18]`` for the reciprocal's own
leading-zero count, which takes the count over ``S[27:18]`` when any of those bits
is one and ten plus the count over ``S[17:0]`` otherwise. The test ends in a kept
NAND2 beside the S register (``u_high_test``), whose output ``s_high_nonzero`` is
one when any of the ten bits is one. Synthesis and the layout keep that gate, so
the whole test is one net that the floor can take. Each low bit of S reaches the
reciprocal through a kept inverter beside the S register, and the reciprocal takes
the inverted bits.

Revision B replaces each inverter by a spare NOR2 with the engage signal as its
second input, which gives 0, an inverted one, while the floor is engaged. The
engage signal is one NOR2 of ``s_high_nonzero`` and the inverted ``s_valid``,
buffered once to the 18 NOR2s. The ``s_valid`` register has only an inverted
output, so the inverted flag is at hand. Where the layout holds ``s_valid`` only in
its plain polarity, one more NOR2 with both inputs on it gives the complement.
While the floor is engaged ``s_high_nonzero`` is zero, so the reciprocal counts ten
plus the leading zeros of the forced low bits, which is the count of 2^18 - 1. The gates come from the dedicated
group ``spare_floor_*`` within 10 um of the S register:

==========  ========  ====================================================================
Gates       Count     Use
==========  ========  ====================================================================
NOR2        18        ``S[i]`` and the buffered engage signal, in place of kept inverter i
NOR2        1         ``s_high_nonzero`` and the inverted ``s_valid``, which gives the engage
                      signal
NOR2        0 or 1    ``s_valid`` on both inputs, where its complement is not at hand
BUF         1         the engage signal to the 18 NOR2s
Total       20 or 21  25 allowed
==========  ========  ====================================================================

The floor adds three gate levels after the kept NAND2 (the engage NOR2, the BUF and
the NOR2 of each bit). For them the stage from the S register to the reciprocal keeps
at least 200 ps of setup slack at SS in revision A.

Sticky status bit
~~~~~~~~~~~~~~~~~

FLOOR is bit 2 of EVENTS. It is set in the cycle after the floor engages and is
read through the register port. Writing 1 to bit 2 clears it, as for the other
EVENTS bits, and writes of 1 to bits 0 and 1 leave it. Its outcomes:

=================================================================  ==========================================================
Case                                                               Outcome
=================================================================  ==========================================================
EVENTS read in the cycle the floor engages                         the read returns FLOOR as it was, and FLOOR is 1 afterwards
write of 1 to bit 2 in the cycle the floor engages                 the engagement wins and FLOOR stays 1
``rst_n`` alone                                                    FLOOR is 0 from the reset, like every EVENTS bit
``reg_rst_n`` alone                                                FLOOR keeps its value, and the first read after the reset
                                                                   returns it
clear command                                                      FLOOR keeps its value
revision A                                                         bit 2 reads 0 and writes to it are ignored
=================================================================  ==========================================================

The gain sends the engage signal on ``spare_out[0]`` without a register, because
the change has one spare flop to spend and it holds FLOOR. This port is therefore
the one exception to the rule that every partition port is registered on both
sides. The spare BUF of the cluster nearest the engage gate drives the port, so
that a buffer and not the NOR2 drives the wire to the north edge, and the buffer
that drives ``spare_out[0]`` from its tie in revision A is left unconnected. The path
runs from the S register through the three levels of the synthesized zero test of
``S[27:18]``, ``u_high_test``, the engage NOR2 and that BUF, and at the top through two
spare BUFs and the AOI22 to the FLOOR flop. The gain's part keeps the port budget of
every other output, 40% of the period less the uncertainty (470 ps from the clock's
mean arrival), and the top's part takes about 275 ps of the rest. With the BUF
halfway to the port the gain's part missed its budget by 10 ps at SS, since the NOR2
then drove half of the wire.

At the top, FLOOR is the spare SDFHx1 on an ungated clk leaf nearest the EVENTS
register, and it joins the clk chain ahead of the nearest scan flop. It stores
FLOOR inverted, so that its output is the bit. The gates come from the spare
clusters ``spare_N_*`` of the top's lattice nearest the flop and the read
multiplexer, each of which has one NAND2, NOR2, INV, AOI22, OAI22, XOR2 and BUF.
The clear and the reset come from nets of revision A: the inverted EVENTS write
decode, which the clear of bit 1 also takes, write data bit 2, the EVENTS address
decode of the read multiplexer and the core reset. Revision A has no net for the
EVENTS write with data bit 2, because synthesis merged the decode with each data
bit, so one NOR2 rebuilds it. The gates of the change:

==========  ========  ======  ==================================================================================
Gates       Count     Level   Use
==========  ========  ======  ==================================================================================
BUF         1         gain    the engage signal to ``spare_out[0]``, from the cluster nearest halfway
BUF         1 or 2    top     repeaters on the engage signal from the gain's pin, one every 100 um
NOR2        1         top     the inverted EVENTS write decode and inverted data bit 2, which gives the clear
NOR2        1         top     the core reset and the clear, which gives hold
AOI22       1         top     FLOOR with hold, and the engage signal with the inverted core reset, which gives
                              the flop's input, the next FLOOR inverted
AOI22       1         top     the EVENTS read decode with FLOOR, and revision A's read data bit 2 on both inputs
                              of the other pair
INV         1         top     that output, which replaces read data bit 2 in front of the read register
INV         0 to 2    top     a polarity of the reset, data bit 2 or the read decode that no net near the gates
                              has
Total       at most   10      10 allowed, and one spare flop
==========  ========  ======  ==================================================================================

Revision D
----------

Revision D is a full-mask stepping with the function of revision B. Its RTL is
revision A's with revision B's patches of ``eco/`` applied (the variance floor and
FLOOR) as ordinary synthesized logic, and one more: the gain sends the floor's
engage pulse on a port of its own, ``floor_engage``, in place of ``spare_out[0]``,
and the top's FLOOR takes it from there (``eco/floor_port.patch``). Revision B had
to use the spare pin because a metal-only change can add no port. A full-mask
stepping can, so the gain keeps its four spare boundary pins free, with
``spare_out`` tied low, for revision D's own metal-only changes. Like revision B's
``spare_out[0]``, the port is driven from the zero test without a register, the one
partition output that no flip-flop drives. The top registers it in EVENTS, and the
gain's constraints give it the same budget as every other port
(``flow/sdc/gain_revd.sdc``). The testbench and the reference model take revision D
with ``+revision=D``, with the floor and FLOOR as in revision B. The outline, every
signal pin of the top with its layer, shape and place, the port budgets, the
routing layers, the floorplan and the power grid are revision A's, so revision D
drops into the SoC in place of revision A or B. The partitions' pins keep their
edges and are placed anew.

There is no revision C in the build. It was a metal-only change on revision B's
layouts that carried the clear drain decision of Initialization and clear, which
the RTL of every revision now has. Its patch, ECO script and sign-off configuration
are kept in ``eco/revc/`` and run at commit f1bdffe (release 1.2.1). The layouts of
revisions A and B released in release 1.2.1 and earlier lack that decision and keep
the clear races of review row 17 (Design review).

Revision D recovers the cells that the layout adds over synthesis. Its limits are
revision A's with two goals at each level: the placed cells less the synthesized
cells at most half of revision A's figure, and the workload's power no higher than
revision A's. Its layout settings stand over each level's own (``flow/levels/revd``)
and differ from revision A's as follows.

====================================  =====================================================================
Setting                               Reason
====================================  =====================================================================
Scan chains stitched again by clock   Over half of revision A's hold cells were on scan hops between
branch and leaf after the tree        gated branches, where the 5% derate below the branches' common
                                      point, not the nominal skew, took the hold slack
Timing-driven placement keeps none    That pass put in every rebuffer cell of revision A, on estimates;
of its own buffers                    the tree stage's repair buffers only what misses timing
Memory clock buffer one level above   The memories' 50 ps hold against their writing flops' short paths
the flops' leaves                     took about 2,200 hold cells in revision A
Hold repaired after routing only,     The placement's and global routes' estimates asked for most of
4 ps in hand in the partitions and    revision A's hold cells; 9 ps at the top, where flat timing read the
9 ps at the top                       partitions' sample and LLR inputs 5.6 ps worse than the top's run
Scan enable tree of BUFx8 at fanout   Fewer buffers at the floorplan check's fanout limit
32
No spare group beside the gain's S    The floor is in the RTL; the spare lattice is kept at every level
register
Gain: no logic rebuilt in setup       Rebuilding added cells and upsized flops raised the gain's
repair, flops kept at their           sequential power over revision A's; leaves of at most 28 sinks
synthesized size, tree leaves of at   keep the gain's tree near revision A's size
most 28 sinks
Top: every signal pin's layer,        Revision D drops into the SoC in place of revision A; placed anew,
shape, place and status from          382 of the 705 signal pins had moved or changed layer
revision A's routed top
Top: sample and LLR inputs held       Flat timing counts their budgets from a partition's register and
5 ps earlier for hold in the layout   read them up to 9.3 ps worse than the top's own run, which missed
alone                                 flat hold by 0.2 ps over the gain with its floor port
====================================  =====================================================================

The memory clocks therefore lead their flops by about one buffer delay, 18 to 39 ps
at SS in the lanes, where the Clocking section balances them in revisions A and B.
The memories' early clock counts in the 100 ps of skew, so revision D's top builds
its tree with a skew bound of 30 ps, where revision A's 60 ps let it reach lane 0's
clock pin 39 ps before lane 2's. The flat skew over every flop and memory clock pin
is then 76.9 ps, with lane 0's memories earliest and the top's configuration
registers latest (review row 22). The chains keep their count, their ports and equal
lengths, and no chain crosses a level, so no lockup latch is used. The figures and
the attempts that were taken back are in the revision D record (Revision D
recovery, in runs).

Floorplan
---------

The die is a rectangle of about 2:1 with the five partitions as columns, west to
east lane0, lane1, gain, lane2, lane3, and the top's own logic in a strip along the
north edge. Samples enter at the south edge under the lane that uses them, the
detector interface (``llr_*`` and ``row_*``) at the north edge above the top's
strip, and the clocks, resets, register port and scan at the west edge.

Each partition's outline holds its scan netlist, its taps and its memories at 53%
of the core, counted as the placement check counts it. The areas are those of the
first synthesis, with every flop on its scan twin and 0.3% for taps.

========  ======  ====================  ==============  ==========  ====================
Level     Cells   Cell area with scan   Memories        Core        Outline
========  ======  ====================  ==============  ==========  ====================
lane      17,443  3,043 um2             1,726 um2       9,025 um2   60.696 x 148.5 um
gain      25,630  4,019 um2             1,806 um2       11,023 um2  82.728 x 133.38 um
========  ======  ====================  ==============  ==========  ====================

The lane's height is the one that brings the die to 2:1. Each partition keeps one
row (0.27 um) clear of its north and south edges, so that the power grid's vias on
its outer rails stay inside the outline and the abstract leaves the pins' access
free for the top's wires. Widths are whole sites
and odd multiples of 0.024 um, so that a mirrored lane keeps its pins on the M5
tracks.

The channels between columns are 10.392 um, which keeps every column's origin on
the M5 grid. The north strip is 32.4 um tall over the lanes and 47.5 um over the
shorter gain, where the three regfiles of the regrouping buffer stand upright
(33.6 um) with their halos. At 24.8 um the regfiles blocked M2 to M4 across
nearly all of the deep part of the strip and global routing showed hot spots of
185%. At 32.4 um an east-west corridor of 8.5 um remains above them.

The outer two regfiles stand 10 um inside the gain's west and east edges, the west
one with its pins facing west and the east one facing east, so that their pins open
onto the channels and the strip over the lanes. The middle one stands back to back
with the east one, 2.7 um from it, and faces west into the 35 um between the two
groups, under the detector pins that its data comes from and goes to. Each pin face
is placed so that its 2.16 um halo lies between the top's M5 straps and M7 straps,
and V4 is blocked over the first 0.1 um of each pin edge, because the memory's M4
rails end 24 nm inside its pins. Every
east-west wire of the top runs in the strip, because M7 runs north to south and
the partitions own M2 to M6. The die is 367.092 x 184.14 um (1.99:1), with a
south margin of 3.24 um for the sample pins.

Each lane has its sample pins on its south edge, directly above the top's sample
pins, and every other pin on its north edge. The gain has all its pins on its north
edge, kept out from under the regfiles. The top's registers for ``smp_valid`` and
``smp_first`` stand beside their south pins, and soft blockages over the channels
keep the rest of the top's logic in the strip.

Memories stand on partition edges, upright (R0 or MY), with their pin side facing
the logic that uses them and room for hold buffers in front of their pins. No memory
lies across a pin field.

Routing
~~~~~~~

The partitions route signals on M2 to M6 and the top on M2 to M7. M1 carries no
signal wire, so a metal-only change touches V1 and above. M8 and M9 carry power
only.

Clocking
--------

``clk`` enters at the west edge next to the north strip. The top's tree runs a trunk
along the strip to one clock pin at the middle of each partition's north edge and
to the top's own flops and regfiles. The insertion delay from the ``clk`` pin to
every flop and memory clock pin of every level is at most 595 ps at SS, with at most
100 ps of skew among all of them, because the FFT and detector blocks balance to
the same root. The budget is 230 ps for the top's trunk and 330 ps within a
partition, with 35 ps kept. Every lane has the same internal latency, and the top
balances the gain's pin against the lanes' pins. Memory clock pins are balanced
with the flops, not placed on an early tree of their own. Insertion and skew are
measured on the flat design with all levels, because the sign-off of one level
counts only that level's registers.

``reg_clk`` drives about 70 flops at the west end of the strip and has a small tree
of its own.

The port budgets of the specification count from the mean clock arrival at the
registers, so an input that the detector launches from a flop on the same balanced
root is judged against the real capture edge.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so a path between levels is a
flop in one level, the top's wire and repeaters, and a flop in the other. The
floor's engage pulse adds its zero test on the gain's side and meets the same
budget. Each
partition gives 60% of the period (750 ps) to the world outside its pins, which
leaves its own side, a clock-to-output or a pin-to-flop wire, at least 500 ps.

Power
-----

The grid has VDD and VSS only. Each partition has M1 and M2 rails under the rows,
M5 straps every 5.4 um, which reach every rail within 2.7 um of a cell, and M6
straps at the same pitch as its block pins. The top has the same in its own areas,
M7 straps every 10.8 um that join the partitions' M6 pins, and an M8 and M9 mesh
over the whole die whose straps of each rail repeat every 10 um (1.6 um wide,
alternating VDD and VSS). The die is fed from a flip-chip bump array of 16 um pads,
50 um apart for each rail and alternating VDD and VSS every 25 um in x, given to the
sign-off as feed points on M9. Because 25 um is two and a half mesh pitches, every
bump of either rail stands midway between two straps of its own rail. The top's
regfiles have M5 straps of their own, 1.08 um apart for each rail, which join every
M4 rail of the memory to the M6 straps above it.

The static drop of 3% is shared as 2.0% for the top's grid, from the bumps to the
cells and the partitions' pins, and 1.0% within each partition, because the drops
of the levels add. Every memory draws 1.5 mW.
