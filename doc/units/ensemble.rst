=====================
Ensemble and steering
=====================

The ensemble unit (``cmcu_ensemble``, on ``mclk_d4``) combines the Kalman results of the channels into one timescale and
steers the DDS so that its output follows that timescale. Once per epoch it takes the held Kalman results, weights each
usable channel by the inverse of its phase variance, advances the timescale phase by the weighted mean of the channels'
phase changes, and runs a PI servo with frequency feed-forward that gives a new 48-bit target tuning word. ``dds_ftw``
then moves to that target in equal steps over one epoch. The steering log (``cmcu_steer_log``, on ``mclk``) writes each
epoch's target word, epoch number and flags into ``u_log``, a 512 x 64 single-port SRAM (``cmcu_sram_sp512x64``).

The arithmetic is sequential. One 24 x 24 multiplier is used at most once per ``mclk_d4`` cycle, and a restoring
divider gives three quotient bits per cycle. One epoch's computation takes at most 110 ``mclk_d4`` cycles (five
channels) of the 512 in an epoch, so the result is always ready at the next epoch boundary whatever ``CHANNELS`` is.

The bit-exact model is ``model/ensemble.py``. Its ``Ensemble.epoch()`` gives ``dds_ftw`` after every ``mclk_d4`` edge of
an epoch, together with ``target_word``, ``target_flags`` and ``dds_valid``, and ``SteerLog`` gives the log contents.

Configuration
=============

The ensemble reads the active configuration. The fields below are latched at the second ``mclk_d4`` edge of each epoch
(epoch count 4), after a commit at the epoch start has taken effect, and are used for the result computed in that epoch.

==================  ======  ================  ==========================================================================
Register            Bits    Reset value       Format
==================  ======  ================  ==========================================================================
WEIGHT[c]           15:0    0x8000            unsigned weight factor of channel c, 0x8000 is the nominal factor and 0
                                              leaves the channel out
WEIGHT[c]           31:16                     stored, not used
SERVO_KP            23:0    0x008000          unsigned, 8 fraction bits, DDS LSB per 2^-24 cycle of phase error
SERVO_KI            23:0    0x002000          unsigned, 16 fraction bits, DDS LSB per 2^-24 cycle of phase error and
                                              epoch
SERVO_KP, SERVO_KI  31:24                     stored, not used
DDS_NOMINAL         47:0    0x555555555555    unsigned tuning word, one third of the DDS clock (10.23 MHz at
                                              30.69 MHz), also the reset word of ``dds_ftw``
==================  ======  ================  ==========================================================================

Channel enables come from CTRL.CH_ENABLE.

Formats
=======

The Kalman results are held on ``mclk`` and are captured at the ``mclk_d4`` edge of the epoch boundary (the ``handoff``
strobe is high while the epoch count is 2,045 to 0).

==================  ==========================================================================================
Word                Format
==================  ==========================================================================================
``kf_phase``        32-bit modular phase word, LSB 2^-16 cycle
``kf_freq``         signed, ``FREQ_FRAC`` = 16 fraction bits, phase LSB per epoch
``kf_var``          unsigned phase variance. Only ratios between channels are used, so its fraction bits
                    do not matter
timescale phase     48-bit modular, LSB 2^-32 cycle. Bits 47 to 16 have the format of a phase word
timescale freq.     signed 48-bit, 2^-32 cycle per epoch
steering phase      64-bit modular, LSB 2^-48 cycle of the DDS output
phase error         signed 24-bit, LSB 2^-24 cycle, saturating
integrator          signed 64-bit, DDS LSB with 16 fraction bits, saturating
==================  ==========================================================================================

``FREQ_FRAC`` is a parameter of the RTL and of the model. Changing it changes only the alignment of the frequency
mean.

Epoch sequence and latency
==========================

The Kalman results of epoch n are captured at the boundary between epochs n and n+1 and computed during epoch n+1. The
new target takes effect at the boundary between epochs n+1 and n+2, and ``dds_ftw`` reaches it at the last
``mclk_d4`` edge of epoch n+2 (epoch count 2,044). The DDS word latency is therefore two epochs from the end of the
measurement epoch to the start of the ramp, and three epochs less one ``mclk_d4`` cycle to the end of the ramp.

===============================  ===========================================================================
Time                             Event
===============================  ===========================================================================
boundary n / n+1                 Kalman results of epoch n captured, steering phase sampled, computation
                                 starts. The target computed during epoch n takes effect
epoch n+1, count 4               configuration latched
epoch n+1, edge 110              result of epoch n ready (five channels, 82 with three)
boundary n+1 / n+2               target of epoch n takes effect, ramp starts
epoch n+2, count 2,044           ``dds_ftw`` equals the target
===============================  ===========================================================================

After reset ``dds_ftw`` holds the reset word 0x555555555555 and ``dds_valid`` is 0. The first capture is at the end of
epoch 0, so the first target takes effect at the boundary between epochs 1 and 2, where ``dds_valid`` becomes 1 and
stays 1 until the next reset. ``target_word`` holds the reset word and ``target_flags`` are 0 until then.

Usable channels
===============

Channel c is usable in a result when all of these hold:

* it is enabled and WEIGHT[c][15:0] is not 0,
* ``kf_valid`` is 1 in the captured result and in the one captured at the boundary before,
* ``kf_jump`` is 0,
* the channel was not just seeded (``kf_seeded`` is not 1 after being 0 in the previous capture).

Weights
=======

Each usable channel's variance v (taken as 1 if it is 0) is split into an exponent E (the index of its leading one) and a
16-bit mantissa m = floor(v * 2^15 / 2^E). With E_min the smallest exponent among the usable channels, the weight is

.. code-block:: text

    w = floor(floor(WEIGHT[15:0] * 2^23 / m) / 2^(E - E_min))

a 24-bit unsigned number proportional to WEIGHT / v within the truncation of the mantissa. Channels that are not usable
have w = 0. The sum of the weights is W = sum(w).

Timescale
=========

For each channel the phase change is d = ``kf_phase`` - previous ``kf_phase``, taken modulo 2^32 as a signed number, so a
phase that passes 2^31 or 2^32 gives no step. The means are

.. code-block:: text

    mean_phase = trunc(sum(w * d) * 2^16 / W)                    2^-32 cycle per epoch
    mean_freq  = trunc(sum(w * kf_freq) * 2^(16 - FREQ_FRAC) / W)  2^-32 cycle per epoch

where trunc rounds toward zero. If at least one channel is usable, the timescale phase advances by mean_phase (modulo
2^48) and the timescale frequency becomes mean_freq. If no channel is usable, the timescale phase advances by the
timescale frequency, which is kept. Because only differences are averaged, a channel that joins or leaves the usable
set does not move the timescale. Both start at 0 after reset.

Servo
=====

The servo compares the timescale phase with the phase by which the DDS has been steered. The steering phase adds
``dds_ftw`` - DDS_NOMINAL in every ``mclk_d4`` cycle with the nominal word latched in the epoch, except that the cycle
from count 0 to count 4 counts the nominal word latched in the previous epoch. Its value including the last cycle of
epoch n is taken at the boundary where the results of epoch n are captured. The servo
assumes that one cycle of the timescale phase is one cycle of the DDS output. A tuning word offset of one DDS LSB held
for an epoch advances the output by 512 * 2^-48 = 2^-39 cycle, so a timescale frequency of one unit (2^-32 cycle per
epoch) needs an offset of 128 DDS LSB.

.. code-block:: text

    e      = (timescale_phase - steering_phase[63:16]) mod 2^48, signed
    e24    = clamp(floor(e / 2^8), -2^23, 2^23 - 1)                  2^-24 cycle
    P      = floor(e24 * SERVO_KP[23:0] / 2^8)                        DDS LSB
    I      = clamp(I + e24 * SERVO_KI[23:0], -2^63, 2^63 - 1)         DDS LSB * 2^-16
    target = clamp(DDS_NOMINAL + 128 * timescale_freq + P + floor(I / 2^16), 0, 2^48 - 1)

The loop gain per epoch is KP * 2^-23 for the phase term and KI * 2^-31 for the integral term. With the reset values
(2^-8 and 2^-18) the loop is critically damped with a time constant of about 512 epochs (8.5 ms). The result reaches the
DDS about 2.5 epochs after the measurement, so the phase gain should stay below about 2^-4.

Ramp
====

At the boundary where a new target T takes effect, the step is s = trunc((T - T_prev) / 512), with T_prev the previous
target. At the ``mclk_d4`` edge k of the epoch (k = 0 at the boundary, up to 511)

.. code-block:: text

    dds_ftw = T_prev + (k + 1) * s    for k = 0 to 510
    dds_ftw = T                       for k = 511

Because the step is truncated toward zero, the ramp never passes T, and the last step is larger than the others by
less than 512 LSB.

Flags
=====

=====  ==============  ===============================================================================
Bit    Name            Set when
=====  ==============  ===============================================================================
0      RESULT          the target comes from a computed result (0 for the reset word)
1      JUMP            an enabled channel has ``kf_jump`` set in the captured result
2      NO_CHANNEL      no channel was usable, the timescale advanced on its own frequency
3      SATURATED       the phase error, the integrator or the target word was clamped
=====  ==============  ===============================================================================

``target_word``, ``target_flags`` and ``dds_valid`` change only at the ``mclk_d4`` edge of the epoch boundary and are
held for the whole epoch. DDS_VALID in STATUS is ``dds_valid``.

Steering log
============

In every epoch the log captures one entry in the ``mclk`` cycle with epoch count 1,024 and writes it to ``u_log`` at
index ``log_ptr`` in the next cycle. ``log_ptr`` increments with the write and wraps from 511 to 0. The first entry
after reset is written in epoch 0 at index 0.

=======  ======================================================================
Bits     Field
=======  ======================================================================
63:16    ``target_word`` in effect during the epoch
15:4     bits 11 to 0 of ``epoch_number`` of the epoch of the write
3:0      ``target_flags`` in effect during the epoch
=======  ======================================================================

The entry of epoch m therefore holds the target that ``dds_ftw`` reaches at the end of epoch m, computed from the
Kalman results of epoch m - 2. The target word and flags are held data from ``mclk_d4``. They change only at the
epoch boundary, more than 1,000 ``mclk`` cycles before the capture, so the log samples them without a synchronizer.
Static timing still checks the path as a single ``mclk`` cycle, since no exception is set on it.

Window reads
------------

A window read (``ahb_req`` with ``ahb_addr`` = {index[8:0], high_word}) reads bits 31:0 of the entry for high_word = 0
and bits 63:32 for high_word = 1. It is sent to the SRAM in the cycle of ``ahb_req`` unless that cycle has epoch count
1,024, in which case the log write goes first and the read follows one cycle later. ``ahb_ack`` and ``ahb_rdata`` follow
4 cycles after the read is sent, so a read takes 4 or 5 cycles from ``ahb_req`` to ``ahb_ack``. Entries not written
since reset read as undefined.

Ports
=====

==================  =====  ========================  ===================================================================
Port                Dir    Width                     Notes
==================  =====  ========================  ===================================================================
``clk``, ``rst_n``  in     1                         ``mclk_d4``, ``rst_d4_n``
``rst_ftw_n``       in     1                         reset of the ``dds_ftw`` register alone, from ``cmcu_clkrst``
``handoff``         in     1                         ``mclk`` strobe, high for epoch count 2,045 to 0
``kf_phase``        in     32 x ``CHANNELS``         held Kalman results, also ``kf_freq`` and ``kf_var``
``kf_valid``        in     ``CHANNELS``              also ``kf_jump`` and ``kf_seeded``
``enable``          in     ``CHANNELS``              active configuration
``weight``          in     32 x ``CHANNELS``         active configuration
``servo_kp``        in     32                        active configuration, also ``servo_ki``
``dds_nominal``     in     48                        active configuration
``dds_ftw``         out    48                        register on ``mclk_d4``, the block port
``target_word``     out    48                        held for the epoch
``target_flags``    out    4                         held for the epoch
``dds_valid``       out    1                         held
==================  =====  ========================  ===================================================================

``cmcu_steer_log`` has ``clk`` (``mclk``), ``rst_n`` (``rst_m_n``), ``epoch_count``, ``epoch_number``, ``target_word``,
``target_flags``, the window ports ``ahb_req``, ``ahb_addr[9:0]``, ``ahb_ack``, ``ahb_rdata[31:0]``, and ``log_ptr[8:0]``.

Special cases
=============

While a divider hold stops ``mclk_d4``, the ramp loses the held edges and does not reach its target within the epoch.
At the next boundary the ramp restarts from the exact previous target, so the error does not carry over. The model
covers only epochs with all 512 edges.

In scan mode ``mclk_d4`` is ``mclk`` and ``handoff`` is sampled on four edges, which restarts the computation. The
ensemble's function is not defined in that mode.

The integrator only saturates. It is not held while the target word is clamped, so after a long clamp the loop needs
time to unwind.
