================
Measurement path
================

The measurement path turns each channel's beat-note samples into one 32-bit phase word per epoch. A shared NCO
(``cmcu_nco``) on ``mclk`` makes a sine and a cosine word. Each channel's phasemeter (``cmcu_phasemeter``, instance
``u_phasemeter[c]``) on ``mclk_d2`` mixes its samples with them and decimates the products by 1,024 in a third-order CIC
filter. Once per epoch a shared CORDIC (``cmcu_cordic``) on ``mclk`` resolves the angle of every channel's I and Q words,
unwraps it, adds the channel's phase offset and writes the result to the channel's history SRAM (``cmcu_history``).

The bit-exact model is ``model/measure.py``. It matches the RTL at the sine and cosine words, at ``i_word``, ``q_word``
and ``meas_valid``, at ``meas_phase`` and at the history words.

Formats
=======

==================  ========  ==================================================================================
Word                Bits      Format
==================  ========  ==================================================================================
ADC sample          14        two's complement, ADC LSB
NCO phase           32        unsigned, 2^32 is one cycle
``sin``, ``cos``    16        two's complement, amplitude 32,767
``i_word``          24        two's complement, about 512 per ADC LSB of beat-note amplitude (section CIC)
``q_word``          24        as ``i_word``
Angle               16        unsigned fraction of a cycle, LSB 2^-16 cycle
``meas_phase``      32        modular phase word, LSB 2^-16 cycle, upper 16 bits whole cycles
History word        32        ``{phase[31:1], valid}``
==================  ========  ==================================================================================

NCO
===

The phase accumulator adds ``ftw`` (the active NCO_FTW) at the end of every ``mclk`` cycle in which ``epoch_count`` is
even, so it steps once per ``mclk_d2`` period. It is driven by the epoch counter alone and keeps stepping while a divider
test hold stops ``mclk_d2``. When the hold ends, the NCO phase is where it would have been without the hold.

The top 12 bits of the phase (``i = phase[31:20]``) address a quarter-wave table of 1,024 entries, entry k being
round(32767 sin(2 pi (k + 0.5) / 4096)). The words are

.. code-block:: text

    sin = 32767 sin(2 pi (i + 0.5) / 4096)     (table value with its quadrant sign)
    cos = 32767 sin(2 pi (i + 1024.5) / 4096)

The half-step offset puts each table value at the centre of its 2^20 phase bin, so the phase error of a word is at most
2^-13 cycle and averages to zero over a beat note that crosses many bins. A beat note that stays within a few bins for
a whole epoch keeps part of that error (up to 8 angle LSB).

One table serves both words. The sine is looked up in the odd cycle and the cosine in the even cycle, and both output
registers are loaded together at the end of the even cycle. The words therefore change at the ``mclk`` edge between two
``mclk_d2`` edges and are stable at every ``mclk_d2`` edge.

Count ``mclk_d2`` edges from the release of ``rst_m_n``, edge j being the ``mclk`` edge at which ``epoch_count`` becomes
2j mod 2048. The sample captured at edge j meets the words of the accumulator after j - 2 steps, which is
(j - 2) ``ftw`` for a constant tuning word. The words seen at edge 1 are zero. ``nco()`` in ``model/measure.py``
returns the words per edge.

Phasemeter
==========

Every ``mclk_d2`` edge the input register takes ``sample`` when ``sample_valid`` and ``enable`` are both high. Otherwise
it takes zero and marks the sample invalid, so a disabled channel holds its input register at zero. The sine and cosine
words are registered at the same edge.

Mixer
-----

Two 14 x 16 multipliers form ``sample * cos`` for I and ``sample * sin`` for Q, and Q is negated in the first
integrator, so for a beat note ``A cos(2 pi (phase + x))`` the angle of (I, Q) is x, the beat-note phase ahead of the
NCO. The product register keeps bits 28 to 12. The integrator adds bits 28 to 13 with bit 12 as carry, which rounds the
product to 2^-13 with ties upward (downward for Q after the negation).

CIC
---

The decimator has three integrators at 61.38 MHz and three combs at the epoch rate, decimation 1,024 and differential
delay 1, so its gain is 2^30. All stages are modular and aligned to bit 45 of the full-precision result. The later
stages drop low bits:

=================  ==========  ===========================
Stage              Width       Bits of the full result
=================  ==========  ===========================
mixer output       16 + carry  bit 0 (rounded)
integrator 1       46          45 to 0
integrator 2       40          45 to 6
integrator 3       32          45 to 14
combs              27          45 to 19
``i_word``         24          45 to 22
=================  ==========  ===========================

Against the unpruned filter, the model gives ``i_word`` and ``q_word`` errors of up to about 5.6 LSB for beat notes of
2 to 100 ADC LSB and up to about 4.7 LSB from 1,000 ADC LSB to full scale, within 3.7 kHz of the NCO frequency. The
error is about 0.6 LSB rms in both ranges and up to 2.4 LSB rms for one beat note. Its mean of about -0.3 to -0.45 LSB
comes from the truncation to ``i_word``. The largest errors come from the 6 bits dropped at integrator 2 and, for beat
notes below about 100 ADC LSB, also from the 8 bits dropped at integrator 3. Near the NCO frequency these errors can
be correlated from sample to sample, so they grow far beyond the white-noise estimate of about 0.15 LSB rms.

For a beat note of amplitude A (ADC LSB) at the NCO frequency, ``|(i_word, q_word)|`` is A x 32767 / 64, about 512 A.
A full-scale beat note gives 4.19 x 10^6, inside the 24-bit range. A constant input gives at most 2^23 - 2^8.

The combs share one subtractor for each of I and Q and run in the three ``mclk_d2`` cycles after the dump. A rotating
delay line keeps the subtrahend at its head.

Dump timing
-----------

The dump is the ``mclk_d2`` edge at which ``dump`` is high, the one at which ``epoch_count`` goes from 2047 to 0. A
sample reaches the third integrator four edges after it is captured, so the dump at edge D holds the samples captured
up to edge D - 5, and the last five samples of the epoch count toward the next dump. The invalid marks follow the same
alignment. ``i_word``, ``q_word`` and ``meas_valid`` change at the third edge after the dump (``epoch_count`` 6) and
hold until the next one.

A divider hold early in the epoch can delay that third edge, and the outputs then still hold the previous dump. The
CORDIC therefore reads ``meas_valid`` masked with ``dump_ready`` from ``cmcu_clkrst``, which is high from the cycle
after the third ``mclk_d2`` edge following the boundary dump to the next boundary, and low for an epoch whose boundary
had no dump. A channel loaded before then is invalid in that epoch.

The unit samples ``dump``, ``disturbed`` and ``enable`` on its own clock edge. Because ``mclk_d2`` comes from a register
on ``mclk``, a zero-delay simulation raises it one delta after ``mclk``, and the phasemeter then sees the value that
``mclk`` has just loaded, while silicon sees the previous one. To keep RTL simulation, gate-level simulation and silicon
in step, change these signals only at ``mclk`` edges at which ``epoch_count`` becomes odd. For the dump this means a
strobe that is high while ``epoch_count`` is 2047 or 0. A strobe that is high for 2046 and 2047 dumps at the edge into
2046 in a zero-delay simulation, one sample earlier than in silicon.

Invalid marks
-------------

A dump is invalid when its own epoch contains an invalid sample (``sample_valid`` low or ``enable`` low) or
``disturbed`` is high at the dump edge. The third-order CIC spans three epochs, so an invalid dump also makes the next
two dumps invalid. After ``rst_n`` the first three dumps are invalid. Samples that enter as zero still pass through the
filter, so ``i_word`` and ``q_word`` of an invalid dump are defined, but they carry no measurement.

CORDIC
======

In the cycle with ``epoch_count`` = 32 the CORDIC starts. From the next cycle it takes channels 0 to CHANNELS - 1 in turn,
20 cycles each:

=====  =====================================================================================
Step   Action
=====  =====================================================================================
0      load ``i_word``, ``q_word``, valid = ``meas_valid & dump_ready & enable``; rotate by
       half a cycle when I is negative
1-16   vectoring iterations i = 0 to 15 on 30-bit x and y (4 guard bits) and a 24-bit angle
17     round the angle to 16 bits
18     unwrap
19     add the phase offset, load ``meas_phase`` and ``meas_ok``, prepare the history word
=====  =====================================================================================

Channel c's history write is at ``epoch_count`` 53 + 20c, and ``cordic_done`` pulses with the last write (count 113
with four channels, 133 with five). The arctangent table holds round(atan(2^-i) / (2 pi) x 2^24).

Over 5,000 random vectors per decade of magnitude, the angle differs from the exact atan2 by at most 0.93 LSB (0.34 LSB
rms) when ``|(I, Q)|`` is at least 10^4 (a beat note of about 20 ADC LSB), and by at most 2.2 LSB at 10^3. A zero vector
gives a defined but meaningless angle.

A clock gate (``cmcu_clkgate``) stops the datapath registers (x, y, angle, unwrapped phase, ``meas_phase``,
``meas_ok`` and the history word) outside the run. It opens while the unit runs and whenever ``clk_test_en`` is high.
The sequencer and the ``hist_we``, ``hist_channel`` and ``cordic_done`` registers run on the free clock.

Unwrap
------

Each channel keeps an unwrapped phase U (32 bits) and a seeded flag, both cleared by reset. For a valid measurement
with angle a:

* if the channel is not seeded, U becomes ``{16'b0, a}`` and the channel is seeded
* otherwise U becomes U + d, where d is ``a - U[15:0]`` read as a signed 16-bit number

An invalid measurement, including one of a disabled channel, leaves U unchanged, so the next valid one unwraps against
the last valid reference. The unwrap takes the nearest whole cycle, so the beat note must move less than half a cycle
between two valid measurements.

``meas_phase[c]`` is U + PHASE_OFFSET[c] modulo 2^32 and ``meas_ok[c]`` is the valid bit. Both are loaded for every
channel in every epoch, also when invalid, and hold until the next epoch. The offset is added after the unwrap, so an
offset near 2^31 only moves the output and never causes a jump.

History
=======

Every channel writes one word per epoch, ``{meas_phase[31:1], meas_ok}``, at index ``hist_ptr``. A disabled or invalid
channel writes its held phase with bit 0 low, so that index i holds the same epoch for every channel. ``hist_ptr``
advances at ``epoch_count`` 1,024, after the last write, and wraps from 511 to 0. It is the index that the next epoch
will write, which is what the status snapshot at count 2,040 reports.

Window reads
------------

The MCLK side raises ``ahb_req`` for one cycle with ``ahb_addr`` = ``{channel[2:0], index[8:0]}``, held until
``ahb_ack``. The read is given to the SRAM in the cycle of the request, or, when a history write takes that cycle, in the
next cycle. History writes are single cycles 20 cycles apart, so a read waits at most one cycle. ``ahb_ack`` pulses two
cycles after the SRAM read, with ``ahb_rdata`` valid in that cycle.

When a read and a write meet, the write goes first, and a read of the entry being written returns the new word. A read of
an entry not written since reset returns whatever the SRAM holds. A request for a channel at or above CHANNELS is
acknowledged with zero data.

Ports
=====

``cmcu_nco``:

================  =====  ======  ==========================================
Port              Dir    Width   Description
================  =====  ======  ==========================================
``clk``           in     1       ``mclk``
``rst_n``         in     1       ``rst_m_n``
``ftw``           in     32      active NCO_FTW
``epoch_count``   in     11      epoch counter, bit 0 used
``sin``, ``cos``  out    16      words, registered on ``mclk``
================  =====  ======  ==========================================

``cmcu_phasemeter``:

==================  =====  ======  ===============================================================
Port                Dir    Width   Description
==================  =====  ======  ===============================================================
``clk``             in     1       ``mclk_d2``
``rst_n``           in     1       ``rst_d2_n``
``sample``          in     14      this channel's slice of ``adc_data``
``sample_valid``    in     1       ``adc_valid``
``enable``          in     1       channel enable (``mclk``)
``sin``, ``cos``    in     16      NCO words (``mclk``)
``dump``            in     1       dump strobe (``mclk``)
``disturbed``       in     1       ``epoch_disturbed`` (``mclk``)
``i_word``          out    24      I, held from one dump to the next
``q_word``          out    24      Q, held from one dump to the next
``meas_valid``      out    1       the held words carry a valid measurement
==================  =====  ======  ===============================================================

``cmcu_cordic`` (parameter CHANNELS):

==================  =====  ============  ==========================================================
Port                Dir    Width         Description
==================  =====  ============  ==========================================================
``clk``, ``rst_n``  in     1             ``mclk``, ``rst_m_n``
``clk_test_en``     in     1             ``scan_en | test_mode``, opens the clock gate
``epoch_count``     in     11            epoch counter
``i_words``         in     24 CHANNELS   channel c in bits 24c + 23 to 24c
``q_words``         in     24 CHANNELS   as ``i_words``
``meas_valid``      in     CHANNELS      from the phasemeters, masked with ``dump_ready``
``enable``          in     CHANNELS      channel enables
``phase_offset``    in     32 CHANNELS   PHASE_OFFSET, channel c in bits 32c + 31 to 32c
``meas_phase``      out    32 CHANNELS   phase words, held
``meas_ok``         out    CHANNELS      valid measurement this epoch, held
``cordic_done``     out    1             pulse with the last history write
``hist_we``         out    1             history write, one cycle per channel
``hist_channel``    out    3             channel of the write
``hist_word``       out    32            word to write
==================  =====  ============  ==========================================================

``cmcu_history`` (parameter CHANNELS):

=====================  =====  ======  ======================================================
Port                   Dir    Width   Description
=====================  =====  ======  ======================================================
``clk``, ``rst_n``     in     1       ``mclk``, ``rst_m_n``
``hist_we``            in     1       from the CORDIC
``hist_channel``       in     3       from the CORDIC
``hist_word``          in     32      from the CORDIC
``epoch_count``        in     11      epoch counter
``ahb_req``            in     1       window read request, one cycle
``ahb_addr``           in     12      ``{channel, index}``
``ahb_ack``            out    1       one cycle, data valid
``ahb_rdata``          out    32      history word
``hist_ptr``           out    9       index of the next write
=====================  =====  ======  ======================================================

The history macros are ``u_hist[0]`` to ``u_hist[CHANNELS - 1]`` (``cmcu_sram_sp512x32``).
