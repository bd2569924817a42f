=============
Kalman engine
=============

The Kalman engine (``cmcu_kalman``) tracks the phase, frequency and drift of every channel with a three-state Kalman
filter. Once per epoch, after the CORDIC has delivered the measured phases, it updates channels 0 to ``CHANNELS`` - 1 one
after another. A microcoded sequencer issues every operation to one multiply-accumulate pipeline (``cmcu_mac``), and a
sequential radix-2 divider (``cmcu_divider``) gives the reciprocal of the innovation variance. States and covariances
are kept in ``u_kram_a``. The Kalman parameters, gains and the engine's own scratch words are kept in ``u_kram_b``. Both
are two-port 256 x 32 SRAMs (``cmcu_sram_dp256x32``), read by the engine on port A and written on port B.

The bit-exact model is ``model/kalman.py``. It executes the same microprogram with the same arithmetic, so every word the
engine writes to either RAM and every ``kf_*`` output match the model bit for bit. The ROM module
``rtl/cmcu_kalman_rom.sv`` is generated from the microprogram in the model with ``python3 model/kalman.py rom``.

Filter
======

The state of a channel is the phase p, the frequency f and the quadratic coefficient a of the phase trajectory, so that
the phase k epochs ahead is p + f k + a k^2. The drift of the frequency is 2a per epoch. With this choice of the third
state every coefficient of the transition matrix is an integer:

.. code-block:: text

    F = | 1  1  1 |        x(n+1) = F x(n)
        | 0  1  2 |        P(n+1) = F P(n) F^T + diag(Q_PHASE, Q_FREQ, Q_DRIFT)
        | 0  0  1 |

The measurement is the phase word z of the channel (``meas_phase``), so H = [1 0 0]. The noise parameters therefore
refer to a. A drift D of the frequency per epoch corresponds to a = D/2, and its variance to a variance of a of
one quarter.

Units: an LSB is 2^-16 cycle of the beat note, the phase word's LSB, and an epoch is 2,048 ``mclk`` cycles.

Formats
=======

==================  ======================  =========  ==============================================================
Word                Format                  Bits       Unit and range
==================  ======================  =========  ==============================================================
p                   modular, 0 fraction     32         LSB, wraps at 2^32 (65,536 cycles)
p_frac              unsigned, 16 fraction   16 (low)   fraction of an LSB, bits 31 to 16 are 0
f                   signed Q16.16           32         LSB/epoch, +-32,768
a                   signed Q8.24            32         LSB/epoch^2, +-128
P00 ... P22         signed Q20.12           32         products of the state units, for example LSB^2 for P00
y (innovation)      signed Q16.8            24         LSB, saturates at +-32,768 LSB (half a cycle)
S                   unsigned Q19.12         31         LSB^2, P00 + R_MEAS
K0, K1, K2          signed Q2.22            24         per epoch^0, ^-1, ^-2, range +-2
``kf_phase``        as p                    32
``kf_freq``         as f                    32
``kf_var``          as P00 (Q20.12)         32         phase variance in LSB^2
==================  ======================  =========  ==============================================================

Signed 24-bit words (y, the normalized words n0 to n2, K0 to K2) are stored sign-extended to 32 bits. The phase and its
fraction together form a 48-bit modular number with 16 fraction bits. Only f, a, the covariances and the gains saturate.
The diagonal covariances P00, P11, P22 and S are clamped to the range 0 to 2^31 - 1.

Parameters
----------

Each channel has eight parameter words (KPARAM). They are written by software to the staging registers and copied into
``u_kram_b`` word c*16 + k by a parameter load.

===  ==============  ========================  ===========================  =============  ======================
k    Name            Format                    Unit                         Reset value    Meaning of reset value
===  ==============  ========================  ===========================  =============  ======================
0    Q_PHASE         unsigned Q11.12, bits     LSB^2                        0x0000_0100    1/16
                     22 to 0
1    Q_FREQ          as Q_PHASE                (LSB/epoch)^2                0x0000_0010    1/256
2    Q_DRIFT         as Q_PHASE                (LSB/epoch^2)^2 of a         0x0000_0000    0
3    R_MEAS          as Q_PHASE                LSB^2                        0x0000_4000    4 (2 LSB rms)
4    GATE            as Q_PHASE                none (squared multiple of    0x0004_0000    64 (8 sigma)
                                               the innovation sigma)
5    REINF_PHASE     signed Q20.12             LSB^2                        0x0100_0000    4,096
6    REINF_FREQ      signed Q20.12             (LSB/epoch)^2                0x4000_0000    262,144
7    REINF_DRIFT     signed Q20.12             (LSB/epoch^2)^2 of a         0x0000_0100    1/16
===  ==============  ========================  ===========================  =============  ======================

The engine reads only bits 22 to 0 of words 0 to 4, so their range is 0 to 2,047.9998. A negative reinflation value
seeds a variance of 0. R_MEAS must be at least 0x40 (1/64 LSB^2), because a smaller innovation variance gives the
largest reciprocal instead of the true one.

The reset values track a standard with a few LSB of phase noise and a frequency offset up to about +-4,100 LSB per epoch
from its first measurements without a jump flag. After seeding, S is about 266,240 LSB^2, so an offset f passes the gate
while f^2 < 64 S. A standard further off is flagged in its first update, which still takes the measurement (section
Re-acquisition), and is tracked from the next epoch on. In the model a standard with 2 LSB rms of noise and an offset of
4,200, 8,000, 16,000 or 30,000 LSB/epoch, of either sign, is flagged once, and its frequency is estimated to within 0.05
LSB/epoch after 60 epochs. REINF_PHASE is kept well below REINF_FREQ because the frequency variance that the first
update leaves is about REINF_PHASE * REINF_FREQ / (REINF_PHASE + REINF_FREQ), which is 4,037 (LSB/epoch)^2 with the
reset values. A gap that begins one update after seeding then stays clear of the P00 clamp (section Gaps). A REINF_PHASE
of 0x1000_0000 would leave 52,432 (LSB/epoch)^2, and a three-epoch gap would take P00 to its clamp. With the reset
values the model estimates a clean frequency of 4,096 LSB/epoch, given as exact phases z0 + 4,096k in
epoch k, to within 1e-6 after 30 epochs. Q_FREQ sets the tracking
bandwidth. With the reset values and 2 LSB rms of noise the gains settle near K0 = 0.31 and K1 = 0.05 per epoch.

Algorithm
=========

For each channel in turn the engine takes one of four paths.

==============================================  ================================================================
Condition                                       Action
==============================================  ================================================================
channel not enabled                             nothing is computed; ``kf_valid``, ``kf_jump`` and ``kf_seeded``
                                                are cleared and the channel must be seeded again
enabled, not seeded, ``meas_ok`` = 0            nothing is computed; ``kf_valid`` and ``kf_jump`` are cleared
enabled, not seeded, ``meas_ok`` = 1            seed
enabled and seeded                              predict, then update if ``meas_ok`` = 1
==============================================  ================================================================

Seed
----

p = z, p_frac = 0, f = 0, a = 0, P = diag(REINF_PHASE, REINF_FREQ, REINF_DRIFT). The channel is seeded from then on.

Predict
-------

The phase is predicted as (p, p_frac) + f + a in 48 bits, a entering as a >> 8 (truncated to 16 fraction bits). The
frequency is f + 2a, rounded from 24 to 16 fraction bits. The covariance is P + Q propagated through F, which uses only
sums of the stored words, some doubled or quadrupled:

.. code-block:: text

    P00 = P00 + 2 P01 + 2 P02 + P11 + 2 P12 + P22 + Q_PHASE
    P01 = P01 + 2 P02 + P11 + 3 P12 + 2 P22
    P02 = P02 + P12 + P22
    P11 = P11 + 4 P12 + 4 P22 + Q_FREQ
    P12 = P12 + 2 P22
    P22 = P22 + Q_DRIFT

With ``meas_ok`` = 0 the channel ends here.

Innovation and test
-------------------

The innovation y = z - p is taken as the 48-bit modular difference of z * 2^16 and (p, p_frac), read as a signed
number, rounded to 8 fraction bits and saturated to 24 bits. A phase near 2^31 or 2^32 therefore crosses the wrap without
any step. The innovation variance is S = P00 + R_MEAS. The channel jumps when

.. code-block:: text

    y^2 > GATE * (S >> 8)        (both sides in LSB^2 with 16 fraction bits)

which is y^2 > GATE * S with S truncated to 4 fraction bits. On a jump ``kf_jump`` is set for this epoch, the predicted
covariance is replaced by diag(REINF_PHASE, REINF_FREQ, REINF_DRIFT) (the off-diagonal words become 0), and S is formed
again from the new P00. The predicted phase and frequency are kept and a is set to 0, as in a seed. The update below
runs with the replaced covariance.

Re-acquisition
--------------

A seed or a reinflation leaves P01 at 0. The update of a jump epoch therefore cannot move the frequency, and in the next
epoch the innovation is mostly the error of f, as it is in the first update after a seed. The gate of that epoch is
about 8 sqrt(REINF_FREQ), near 4,100 LSB/epoch with the reset values, which is no bound on that error. The update in the
epoch right after a seed or a reinflation is therefore a re-acquisition. Its test still sets ``kf_jump``, but a failed
test does not replace the covariance again. The update runs with the covariance predicted from the seed or reinflation,
whose P01 is about REINF_FREQ, so K1 is close to 1 and f takes the whole innovation. From the following epoch on the
channel is tested and tracked as before, and a failed test reinflates again.

If the epoch after the seed or the reinflation has ``meas_ok`` = 0, the channel does not re-acquire, and the next
update is an ordinary one (section Gaps). The engine keeps one flag per channel for this. It is set by a seed
and by a reinflation and cleared by every other run of the channel.

Gain
----

The divider normalizes S with lz = its count of leading zeros, limited to 25, and returns
recip = min(floor(2^54 / (S << lz)), 2^23 - 1). The gain of state i is

.. code-block:: text

    n_i = sat24(round(min(P_i0, 2^31 - 2^9 - 1) * 2^(lz - 10)))
    K_i = sat24(round(n_i * recip / 2^22))

so K_i = P_i0 / S with 22 fraction bits. If S is below 64 the divider gives lz = 25 and recip = 2^23 - 1. The limit on
P_i0 keeps the normalizing operation inside the accumulator (section Accumulator range). It moves n_i by at most one
LSB, because a word that large comes with lz of 0 or 1 or saturates n_i anyway.

Update
------

.. code-block:: text

    (p, p_frac) = (p, p_frac) + ((K0 * y) >> 14)           modular, 48 bits
    f           = sat32(f + ((K1 * y) >> 14))
    a           = sat32(a + ((K2 * y) >> 6))
    t_ij        = sat32(round(K_i * n_j / 2^(12 + lz)))     for ij = 00, 01, 02, 11, 12, 22
    P_ij        = P_ij - t_ij                               (P00, P11, P22 clamped at 0)

The products K y are truncated (arithmetic shift), the corrections t_ij are rounded. Since y saturates at half a cycle,
a phase step larger than 32,768 LSB is absorbed over several epochs (section Limits).

Gaps
----

A gap in the samples is no clock fault. An invalid measurement only skips the update, so the covariance keeps growing
through the predictions by the uncertainty of carrying the phase, frequency and drift across the gap. S grows with it,
and the gate, which is a multiple of the innovation sigma that the filter itself predicts, widens by the same amount. A
standard that kept its trajectory within Q_PHASE, Q_FREQ and Q_DRIFT therefore stays inside the gate when its
measurements return. A jump flag after a gap would reinflate the channel's covariance, leave the channel out of the
ensemble and raise ``irq`` for a fault that did not happen.

The filter carries a gap only as far as the covariance formats allow, so the longest gap depends on the number of
updates that the channel has had since it was seeded. With the reset parameters a channel carries a gap of up to 9
epochs without a jump flag at every update count from the first on, and of up to 10 epochs after its first update. A gap
that starts in the epoch after seeding, or after a jump, whose reinflation leaves the same covariance, takes P00 to its
clamp in the second prediction. The update when the measurements return is an ordinary one, because the gap has ended
the re-acquisition. After seeding, the channel flags a jump within two epochs after the measurements return. After a
jump, a gap of one epoch is carried, and after a longer gap the first update overcorrects the frequency and the channel
flags a jump 2 to 5 epochs later. These figures come from model runs with gaps of 1 to 10 epochs on three trajectories
with 2 LSB rms of noise. Each of these jumps reinflates, and the channel is tracked again from the following epochs on.
An ``adc_valid`` dropout in the epoch after seeding or a jump therefore raises a jump flag, which the design review's
finding R9 rules out, and this is an open fault of the filter's tuning. A gap is counted in consecutive epochs with
``meas_ok`` = 0. An ``adc_valid`` gap of any length makes at least three measurements invalid (section Invalid marks of
the measurement path), and a channel carries that from its first update on. The beat note must also move less than half
a cycle across the gap, which the unwrap needs anyway (section Unwrap of the measurement path).

======================  ===========================  ===============================
Updates since seeding   Longest gap carried          Gap that takes P00 to its clamp
======================  ===========================  ===============================
1                       10                           11
2                       16                           52
3                       37                           52
4                       41                           53
5                       39                           55
6                       40                           58
7                       44                           64
8                       48                           71
9                       51                           80
10                      54                           89
11                      66                           99
12                      70                           110
13                      75                           121
14                      80                           131
15                      82                           144
16                      90                           155
17                      99                           171
18                      9                            200
19                      125                          203
20                      125                          205
21                      126                          206
22                      127                          207
23, 24                  127                          208
25 or more              128                          208
======================  ===========================  ===============================

A longer gap ends in a jump flag in one of two ways:

* A gap as long as the last column takes P00 to its clamp of 2^31 - 1 (524,288 LSB^2, 724 LSB rms) in a prediction.
  S is then smaller than the true uncertainty, the update after the gap overcorrects the frequency and clamps P11 at 0,
  and a jump is flagged within 20 epochs after the gap.
* At some lengths between the two columns the update after the gap rounds P22 to 0 and leaves P02 negative. With
  Q_DRIFT at 0 the words stay there, so the drift gain K2 settles below zero and the estimate of a runs away. A jump is
  then flagged between about 20 and 600 epochs after the gap.

The jump reinflates the covariance as after a phase step, and the channel is tracked again from the next epochs on.
Both columns come from the model, which follows the covariance alone because the covariance does not depend on the
measured phases (``python3 model/kalman.py gaps 1 2 18`` prints the rows for 1, 2 and 18 updates). In runs of the model
with 2 LSB rms of noise on three trajectories, a gap of 3, 6 or 10 epochs after the first update was not flagged within
500 epochs, and a gap of 11 epochs was flagged every time. The rows from 2 updates on were checked in the same way up
to 1,200 epochs after the gap with REINF_PHASE at 0x1000_0000. Rows 3 to 11 have changed with the reset value since and
were not checked again with noise.

Multiply-accumulate pipeline
============================

Every operation of the microprogram reads at most one word of each RAM on port A, computes

.. code-block:: text

    sum = (+-(A * B) >> product_shift) + (+-(addend' << addend_shift))
    acc = sum + (2^(shift - 1) if rounding else 0)       for the first operation of a chain
    acc = acc + sum                                       for the following operations
    result = saturate(acc >> shift)

and can write the result to one RAM word on port B. Products and sums are 48-bit two's complement and wrap. A and B are
24-bit operands and the addend is a 32-bit word. addend' is the addend, or min(addend, 2^31 - 2^9 - 1) in an operation
with the clamp bit. The sources and options are:

===================  ===============================================================================================
Field                Choices
===================  ===============================================================================================
A                    0, the u_kram_a word or the u_kram_b word, taken as bits 23..0 (signed), bits 31..8 (signed) or
                     bits 22..0 (unsigned)
B                    1, the u_kram_a word as bits 23..0 or bits 31..8, or the divider's reciprocal
addend               0, the u_kram_a word, the u_kram_b word or the measurement z
addend_shift         0, 1, 2, 8, 16 (left)
clamp                the addend held at 2^31 - 2^9 - 1 (0x7FFF_FDFF) before its shift
product_shift        0, 6, 14 (arithmetic right)
negate               the product or the addend, never both
shift                0 to 47, optionally plus or minus lz
saturation           sat32, nonneg (0 to 2^31 - 1), sat24 (sign-extended), wrap (bits 31..0), low16 (acc bits 15..0)
===================  ===============================================================================================

The pipeline stages are:

=====  ===========================================================================================================
Cycle  Stage
=====  ===========================================================================================================
t      issue: the sequencer drives the port A addresses of both RAMs
t+1    SRAM read, captured in the wrapper's pin-edge register
t+2    operand select, multiplier stage 1 (four 24 x 6 partial products, each kept as a sum and a carry vector)
t+3    multiplier stage 2 (sum of the eight vectors and a constant), addend clamped, product and addend aligned and
       inverted for negation
t+4    48-bit carry-propagate add of product and addend
t+5    48-bit accumulate; the feedback select chooses the accumulator or the rounding constant
t+6    shift and saturate; the result drives port B and is written at the end of the cycle
=====  ===========================================================================================================

The recurrence from the read of a word to the write of its new value is 6 cycles (read at the end of cycle t, write at
the end of cycle t+6), and an operation may issue in every cycle. An operation that reads a word written by an earlier
operation must issue at least 7 cycles after it. The microprogram meets this by ordering and by drain instructions, and
two assertions in ``cmcu_kalman`` check it: no port A read of a word with a write still in the pipeline, and no port A
read of the address that port B writes in the same cycle.

The clamp compares bits 31 to 9 of the addend in cycle t+3, beside the sum of the partial products, which is the longer
path of that stage. The accumulate and feedback select of cycle t+5 are unchanged.

Multiplier stage 1 follows the SRAM read and the operand select in one cycle, so it ends without a carry-propagate
adder. With a' = a + 2^23 (operand A with its top bit inverted), row j of a 6-bit chunk of operand B is
a * b_j = U_j - 2^23, where U_j = a' if b_j is set and 2^23 if not, so that every row is unsigned and a chunk is
sum_j 2^j U_j - 2^23 * 63. The top chunk is signed: its row 5 weighs -2^5 and enters as the 24-bit complement of U_5,
the rest of it as a constant. A chunk's six rows sum to less than 2^30, and three levels of 3:2 compressors reduce them
to a sum and a carry vector of 30 bits whose sum is exact. Stage 2 adds the eight vectors, each at its chunk's weight,
and one constant that collects the offsets of all four chunks, modulo 2^48; the product is the same 48-bit word as
before. After reset the vectors hold each chunk's value for zero operands, so the product register reads zero as
before. Synthesized alone at the slow corner without wires, stage 1 takes 1.79 ns where the four carry-propagated
partial products took 4.31 ns, and stage 2 takes 5.07 ns where it took 4.09 ns (ideal-wire timing of ``cmcu_mac``
alone). In run r09 no MAC register is among the 40 worst endpoints at placement.

Accumulator range
-----------------

The accumulator holds -2^47 to 2^47 - 1. Only the phase and innovation chains may wrap, because they are modular by
design. Every other chain must stay inside this range for every value that the formats allow.

The normalizing operations come closest. Each loads a covariance word shifted left by 16 together with the rounding
constant of its shift:

.. code-block:: text

    P_i0                      32-bit word, at most 2^31 - 1 (P00 nonneg, P01 and P02 sat32)
    P_i0 << 16                at most 2^47 - 2^16, at least -2^47
    shift                     26 - lz, lz from 0 to 25, so 1 to 26
    rounding constant         2^(shift - 1), at most 2^25
    without the clamp         (2^31 - 1) * 2^16 + 2^25 = 2^47 + 2^25 - 2^16 > 2^47 - 1
    with the clamp            (2^31 - 2^9 - 1) * 2^16 + 2^25 = 2^47 - 2^16 <= 2^47 - 1

Without the clamp a word of 2^31 - 2^9 or more wraps the accumulator to about -2^47, so n_i comes out near -2^22 instead
of +2^22 and the gain and the covariance update change sign. With the clamp the largest sum is 2^16 below the top of the
range. At the negative end the smallest word gives exactly -2^47, and the rounding constant only raises it. The bound
needs the clamp to act on every value from 2^31 - 2^9 up, which is exactly the set in which bits 30 to 9 are all ones
and bit 31 is zero.

The other chains keep a wide margin. A product of two 24-bit operands is at most 2^46 in magnitude, so a gain (rounding
constant at most 2^21), a correction (at most 2^36) and the innovation test y^2 - GATE * S.hi24 (two terms of at most
2^46 and opposite sign) stay below 2^47. A predicted covariance word adds at most nine stored words and a 23-bit Q, which
is below 2^35, and the frequency chains stay below 2^40.

Microprogram
============

Besides operations the sequencer has five control instructions:

================  ===================================================================================================
Instruction       Action
================  ===================================================================================================
drain             wait until no operation is in the pipeline
waitdiv           wait until the divider has finished (and no divider start is in the pipeline)
branch_nomeas L   continue at L if the channel's measurement is invalid
branch_nojump L   continue at L if the innovation test did not set the jump flag, or if the channel re-acquires
end               wait until the pipeline is empty, then commit the channel's results
================  ===================================================================================================

A channel starts at ``seed`` or at ``predict``. In the table, ``X.hi24`` is bits 31 to 8 and ``X.u23`` bits 22 to 0 of
word X, and ``X.lim`` is word X held at 2^31 - 2^9 - 1 by the clamp bit. A write of the form ``W = sat(acc>>s)`` happens in the same operation.

=======  =======  =========================================================
Address  Label    Operation
=======  =======  =========================================================
0        seed     acc = +z; p = wrap(acc>>0)
1                 acc = +0; p_frac = low16(acc>>0)
2                 acc += +0; f = sat32(acc>>0)
3                 acc += +0; a = sat32(acc>>0)
4                 acc = +REINF_PHASE; P00 = nonneg(acc>>0)
5                 acc = +REINF_FREQ; P11 = nonneg(acc>>0)
6                 acc = +REINF_DRIFT; P22 = nonneg(acc>>0)
7                 acc = +0; P01 = sat32(acc>>0)
8                 acc += +0; P02 = sat32(acc>>0)
9                 acc += +0; P12 = sat32(acc>>0)
10                end
11       predict  acc = +p<<16
12                acc += +p_frac
13                acc += +f
14                acc += +a.hi24; p = wrap(acc>>16)
15                acc += +0; p_frac = low16(acc>>0)
16                acc = +f<<8
17                acc += +a<<1; f = sat32(acc>>8, rounded)
18                acc = +Q_PHASE.u23 +P00
19                acc += +P01<<1
20                acc += +P02<<1
21                acc += +P11
22                acc += +P12<<1
23                acc += +P22; P00 = nonneg(acc>>0)
24                acc = +P01
25                acc += +P02<<1
26                acc += +P11
27                acc += +P12<<1
28                acc += +P12
29                acc += +P22<<1; P01 = sat32(acc>>0)
30                acc = +P02
31                acc += +P12
32                acc += +P22; P02 = sat32(acc>>0)
33                acc = +Q_FREQ.u23 +P11
34                acc += +P12<<2
35                acc += +P22<<2; P11 = nonneg(acc>>0)
36                acc = +P12
37                acc += +P22<<1; P12 = sat32(acc>>0)
38                acc = +Q_DRIFT.u23 +P22; P22 = nonneg(acc>>0)
39                branch_nomeas done
40                acc = +z<<16
41                acc += -p<<16
42                acc += -p_frac; y = sat24(acc>>8, rounded)
43                acc = +R_MEAS.u23 +P00; S = nonneg(acc>>0); start divider
44                drain
45                acc = +y*y
46                acc += -GATE.u23*S.hi24; jump = acc > 0
47                drain
48                branch_nojump gain
49                acc = +REINF_PHASE; P00 = nonneg(acc>>0)
50                acc = +REINF_FREQ; P11 = nonneg(acc>>0)
51                acc = +REINF_DRIFT; P22 = nonneg(acc>>0)
52                acc = +0; P01 = sat32(acc>>0)
53                acc += +0; P02 = sat32(acc>>0)
54                acc += +0; P12 = sat32(acc>>0)
55                drain
56                acc = +R_MEAS.u23 +P00; S = nonneg(acc>>0); start divider
57                acc = +0; a = sat32(acc>>0)
58       gain     waitdiv
59                acc = +P00.lim<<16; n0 = sat24(acc>>26-lz, rounded)
60                acc = +P01.lim<<16; n1 = sat24(acc>>26-lz, rounded)
61                acc = +P02.lim<<16; n2 = sat24(acc>>26-lz, rounded)
62                drain
63                acc = +n0*recip; K0 = sat24(acc>>22, rounded)
64                acc = +n1*recip; K1 = sat24(acc>>22, rounded)
65                acc = +n2*recip; K2 = sat24(acc>>22, rounded)
66                drain
67                acc = +K0*n0; t00 = sat32(acc>>12+lz, rounded)
68                acc = +K0*n1; t01 = sat32(acc>>12+lz, rounded)
69                acc = +K0*n2; t02 = sat32(acc>>12+lz, rounded)
70                acc = +K1*n1; t11 = sat32(acc>>12+lz, rounded)
71                acc = +K1*n2; t12 = sat32(acc>>12+lz, rounded)
72                acc = +K2*n2; t22 = sat32(acc>>12+lz, rounded)
73                acc = +(K0*y)>>14
74                acc += +p<<16
75                acc += +p_frac; p = wrap(acc>>16)
76                acc += +0; p_frac = low16(acc>>0)
77                acc = +(K1*y)>>14
78                acc += +f; f = sat32(acc>>0)
79                acc = +(K2*y)>>6
80                acc += +a; a = sat32(acc>>0)
81                acc = +P00
82                acc += -t00; P00 = nonneg(acc>>0)
83                acc = +P01
84                acc += -t01; P01 = sat32(acc>>0)
85                acc = +P02
86                acc += -t02; P02 = sat32(acc>>0)
87                acc = +P11
88                acc += -t11; P11 = nonneg(acc>>0)
89                acc = +P12
90                acc += -t12; P12 = sat32(acc>>0)
91                acc = +P22
92                acc += -t22; P22 = nonneg(acc>>0)
93       done     end
=======  =======  =========================================================

An update takes 66 operations, 74 with a jump. Seeding takes 10 operations and a prediction alone 28. Operation 57
issues while the divider works, so a jump costs no more cycles than the reinflation and the second start of the
divider.

Memories
========

u_kram_a holds 32 words per channel at address c*32 + offset, for c < ``CHANNELS``. The remaining words are unused.

======  ==========  ================================================
Offset  Word        Content
======  ==========  ================================================
0       p           phase
1       p_frac      phase fraction
2       f           frequency
3       a           quadratic coefficient (half the drift)
4..9    P00, P01    covariance, upper triangle
        P02, P11
        P12, P22
10      y           innovation
11      S           innovation variance
12..14  n0, n1, n2  normalized column P_i0
15..20  t00 to t22  covariance corrections
21..31              unused
======  ==========  ================================================

u_kram_b holds 16 words per channel at address c*16 + offset.

======  ==========  ==================================================
Offset  Word        Content
======  ==========  ==================================================
0..7    KPARAM      Q_PHASE to REINF_DRIFT, written by parameter loads
8..10   K0, K1, K2  gains
11..15              unused
======  ==========  ==================================================

After ``rst_n`` is released the engine writes all 256 words of both RAMs through port B, one word of each per cycle
(256 cycles). Every word of u_kram_a gets 0. Word c*16 + k of u_kram_b gets the reset value of KPARAM k for k < 8 and
c < ``CHANNELS``, and every other word gets 0. ``kram_ready`` rises when this is done. Until then the engine does not
start, and parameter loads and window reads wait.

Parameter load
==============

A ``param_load`` pulse copies the ``CHANNELS`` * 8 words of ``param_words`` into u_kram_b, word j = c*8 + k of
``param_words[32*j +: 32]`` going to address c*16 + k, one word per cycle in order of j. ``param_busy`` is high from the
cycle after the pulse until the last word is written, 8 * ``CHANNELS`` cycles later when the engine and the
initialization are idle. A new pulse while a copy runs starts the copy again from word 0 with the words then present,
so the last load wins. A load requested while the engine runs waits until the engine has finished.

Timing
======

``cordic_done`` marks the engine's start as pending. The engine starts when a start is pending, ``kram_ready`` is 1 and
no parameter load is pending or running (``param_busy`` = 0 and no ``param_load`` pulse in that cycle). A second load
that follows the first before the start therefore delays the start until it has finished too.

Each channel takes one cycle to select its path and then runs its microprogram. The cycles from the channel's first cycle
to its ``end`` instruction, measured on the RTL, are:

===========================  ======
Path                         Cycles
===========================  ======
seed                         18
prediction only              36
prediction and update        119
update with a jump           150
not enabled or not seeded    1
===========================  ======

A re-acquisition takes the cycles of an update without a jump, also when its test fails. Five updating channels with
jumps take at most 755 cycles. ``update_cycles`` holds the largest count of any channel since
reset. A skipped channel (the 1-cycle row) is
not counted, so ``update_cycles`` is 0 until a channel has run.

The results of a channel (``kf_phase``, ``kf_freq``, ``kf_var``, ``kf_valid``, ``kf_jump``, ``kf_seeded``) change
together one cycle after its ``end`` instruction and are held until that channel is processed in the next run.
``kf_valid`` is 1 when the channel is enabled and seeded after the run. ``kf_jump`` is 1 for the run in which the
innovation test failed. ``kf_var`` is the phase variance P00 after the run. ``kf_done`` is a one-cycle pulse in the cycle
after the results of the last channel have changed.

Window reads
============

A window request (``ahb_req`` with ``ahb_sel_b`` and ``ahb_addr``) is served on port B of the selected RAM in the first
cycle, from the cycle after the request on, in which port B of that RAM is not written. Port B is written by the
initialization, by parameter loads (u_kram_b only) and by the engine's operations. In the cycle in which a window read
and an engine write meet on port B, the write takes the port and the read is served in a later cycle. ``ahb_ack`` and
``ahb_rdata`` follow 3 cycles after the read is served. The engine writes in at most 10 consecutive cycles, so a read
during a run waits at most 11 cycles for the port. A read of u_kram_b during a parameter load waits until the load ends
(8 * ``CHANNELS`` cycles), and a read during the initialization waits until it is done (at most 257 cycles). The data is the word as it stands in the RAM in the serving cycle. During a run, words of
the channel being processed may hold predicted or intermediate values, and scratch words hold values of the last
channel that used them.

Clock gating
============

The MAC pipeline and the divider run on a clock gated by one ``cmcu_clkgate``. It is open while the engine runs, from
its start to the end of its last channel, and whenever ``clk_test_en`` (``scan_en`` or ``test_mode`` at the top) is 1.
The sequencer, the operation pipeline controls, the RAM interface and all output registers are on the free-running
``mclk``.

Limits
======

Gains are limited to +-2 and the normalized words to 24 bits, so a covariance column with abs(P_i0) above S saturates
its gain.

A reinflation after a jump clears P01, so the update of the jump epoch leaves the frequency where it was. The
re-acquisition in the next epoch moves it by about a thousandth of the step (in the model, 19.5 LSB/epoch for a step of
20,000 LSB). Because the variances stay large for the following epochs, they are not flagged again. In the model with
the reset values, steps of 500 to 20,000 LSB in the measured phase z on a channel with 2 LSB rms of noise are each flagged in exactly one epoch.

A phase step of a standard's beat note reaches z spread by the CIC over three or four measurements, and each epoch
whose part fails the gate is flagged. Such a step can be flagged more than once, because the re-acquisition takes the part that follows a reinflation into the frequency. The
next test then fails and reinflates, and the re-acquisition after it sets the frequency from the two latest
measurements, so the channel leaves the jump state as soon as its phase moves steadily again. In the model, parts of
-164, -4,094, -4,132 and -170 LSB in four consecutive epochs (a beat-note step of -8,561 LSB) on a clean channel at
1,464.7 LSB/epoch are flagged in the first, fourth and fifth epoch of the step, with either sign. ``kf_freq`` is then
within 5 LSB/epoch of the true frequency and within 1 LSB/epoch five epochs later. In 600 model runs with one to four
random parts of up to +-9,000 LSB and 2 LSB rms of noise, no channel was flagged later than 5 epochs after the step
began.

A phase step larger than 32,768 LSB is absorbed over several epochs, because the innovation saturates. The epoch with
the saturated innovation is flagged and reinflates, and the re-acquisition takes the rest of the step into the
frequency. The next epoch is then flagged and reinflates again, and the re-acquisition after it corrects the frequency.
A re-acquisition is flagged as well when the rest of the step or the frequency error exceeds its gate. In model runs on
three trajectories with 2 LSB rms of noise, steps of 32,800 to 36,800 LSB were flagged in two epochs and steps of 37,200
to 100,000 LSB in four consecutive epochs, once in five.
