=====================================
Control: clocks, resets and crossings
=====================================

The control units give the block its time base and its clocks, reset each clock domain, watch the divided clocks,
pass the baseband bus through, and connect the AHB-Lite slave on ``hclk`` to the units on ``mclk``. They are
``cmcu_clkrst``, ``cmcu_bus_pipe``, ``cmcu_ahb`` and ``cmcu_cdc``, with the wrappers ``cmcu_sync``, ``cmcu_rstsync``,
``cmcu_clkmux`` and ``cmcu_clkgate``. Ports and registers are in the CMCU interface specification.

Epoch counter and dividers
==========================

An 11-bit counter ``epoch_count`` on ``mclk`` counts 0 to 2047 and wraps. It is 0 while ``rst_m_n`` is low and counts
every cycle after that. ``epoch_number`` counts the wraps since reset.

The two dividers are registers on ``mclk`` that take their next value from the two low bits of the count. They read
them from a copy of their own (``phase_q``), which equals ``epoch_count[1:0]`` whenever the dividers run but is not
cleared by ``rst_m_n`` (section Dividers in reset):

==========  ===========================================  =============================================
Register    Next value                                   High during cycles with ``epoch_count`` mod 4
==========  ===========================================  =============================================
``d2_q``    ``phase_q[0]``                               0 and 2
``d4_q``    1 when ``phase_q`` is 3 or 0                 0 and 1
==========  ===========================================  =============================================

``mclk_d2`` therefore rises at every edge where the count becomes even and ``mclk_d4`` where it becomes a multiple of 4,
and both rise at the epoch boundary. Each register is followed by ``cmcu_clkmux``, which selects ``mclk`` when
``test_mode`` is 1. The generated clocks are defined on the mux outputs, and the outputs are also the forwarded clocks
``adc_clk`` and ``dds_clk``.

Strobes into the divided domains are ``mclk`` registers that stay high for one whole divided period: ``cic_dump`` is high
during counts 2047 and 0 and is sampled by ``mclk_d2`` at the boundary, and ``handoff`` is high during counts 2045 to 0
and is sampled by ``mclk_d4`` at the boundary. Every ``mclk`` register that a divided domain samples changes only at an
edge where the count becomes odd, which is never a rising edge of ``mclk_d2`` or ``mclk_d4``. A zero-delay simulation, in
which the divided edge comes after the ``mclk`` registers have taken their new values, therefore samples the same values
as the hardware.

The phasemeters load their I and Q words at the third ``mclk_d2`` edge after the dump, and hold the previous epoch's
words until then. ``cmcu_clkrst`` counts the ``mclk_d2`` rising edges from the boundary and raises ``dump_ready`` in the
cycle after the third one. ``dump_ready`` stays low for the whole epoch when the boundary had no ``mclk_d2`` rising
edge, because the phasemeters then did not dump. The CORDIC takes a channel's measurement as valid only while
``dump_ready`` is high, so a hold that removes the boundary dump, or delays the third edge past the CORDIC's load of a
channel (count 33 + 20c), makes that channel's measurement of the epoch invalid. A hold that ends earlier delays the
words without changing them.

Dividers in reset
-----------------

The divider registers, ``phase_q`` and the retimed holds have no asynchronous reset. They see ``rst_m_n`` through a
two-flop synchronizer on ``mclk`` (``run_q``), so that the assertion of ``mrst_n`` changes nothing that they decode
between two ``mclk`` edges. While ``run_q`` is low:

* ``d2_q`` is set to 1 at every edge,
* ``d4_q`` keeps its level for one edge and is then set to 1, so a low phase that has begun lasts its two cycles,
* ``phase_q`` is set to 2, the count at which ``run_q`` rises again.

Both forwarded clocks therefore finish the phase they are in and then rest high for as long as the reset lasts. At the
release both leave the rest as at the end of a hold (section Divider hold): ``mclk_d2`` falls at the edge to count 3
and rises at count 4, and ``mclk_d4`` stays high until the edge to count 6 and rises at count 8. From then on both rise
on the epoch grid.

=====================================================  ====================================================
Event                                                  ``mclk`` edge after ``mrst_n`` asserts
=====================================================  ====================================================
``run_q`` low                                          second or third
``mclk_d2`` high                                       third or fourth, or stays high
``mclk_d4`` high                                       fourth or fifth, or stays high
``dds_ftw`` at its reset word (``rst_ftw_n`` low)      fourth to sixth, one edge after ``mclk_d4`` rests
=====================================================  ====================================================

The first stage of the synchronizer decides between the two edges of each row. When ``mclk`` is stopped, the dividers
and ``dds_ftw`` keep their state, and the sequence above starts with the first ``mclk`` edges. Each divided period
around the reset is therefore whole, and every edge of ``mclk_d2`` and ``mclk_d4`` is a rising edge of ``mclk``.

Divider hold
------------

TEST.HOLD_D2 and TEST.HOLD_D4 reach ``mclk`` through a two-flop synchronizer (``hold_d2``, ``hold_d4``) and one more
register in ``cmcu_clkrst`` without reset. While a hold is set the divider register keeps its level and the counter runs
on. On release the divider follows the counter again, so its phase against the epoch is unchanged.

The ``mclk_d2`` hold takes effect and ends in any cycle. The ``mclk_d4`` hold takes effect in any cycle but ends only at
the end of a cycle with ``epoch_count`` mod 4 = 1. The divider then takes the value 0 at the edge to count 2 mod 4, keeps
it at the edge to count 3, and rises at the next multiple of 4.

Every period stays whole, which can be seen as follows. A divider register changes only through its counter decode,
never through the hold, so each change sits at an edge where the decode changes.

* ``mclk_d2`` rises only where the count becomes even. Every high and low phase lasts a whole number of ``mclk`` cycles
  and at least one, which is the nominal half period. Rising edges are an even number of cycles apart, at least 2.
* ``mclk_d4`` rises only where the count becomes 0 mod 4, so rising edges are a multiple of 4 cycles apart. After a rise
  the decode gives 1 for counts 0 and 1, so a high phase lasts at least 2 cycles with or without a hold. A fall happens
  through the decode at the edge to count 2 mod 4 (no hold, or a hold ending at count 1 mod 4), and the decode gives 0
  again for count 3, so a low phase lasts at least 2 cycles. A fall at the edge to count 3 mod 4, which would leave a
  single low cycle, needs the hold to end at count 2 mod 4, which the release rule excludes.

A hold stretches the divided period by a whole number of nominal periods. The testbench measured the following
longest periods (``mclk`` cycles) for holds started in each of the four ``mclk_d4`` phases:

=============  ===================  ===================
Hold (cycles)  ``mclk_d2`` held     ``mclk_d4`` held
=============  ===================  ===================
1              4                    4 to 8
2              4                    8
3              6                    8 to 12
5              8                    8 to 12
9              12                   12 to 16
=============  ===================  ===================

Divider monitor
===============

A toggle register in each divided domain flips on every divided edge and is reset by that domain's reset. Each toggle
is brought to ``mclk`` through a two-flop synchronizer and compared with its value one cycle earlier. A counter per
divided clock counts the ``mclk`` cycles without a change. ``stuck_d2`` or ``stuck_d4`` is high while its counter is 8
or more, so a clock is flagged when one of its periods reaches 9 ``mclk`` cycles. The nominal periods are 2 and 4.

Both watches are armed 32 ``mclk`` cycles after ``rst_m_n`` is released, without waiting for the divided domain's reset
or a first toggle. Before that the counters are held at 0. After a normal reset the ``mclk_d4`` toggle first changes
on ``mclk`` about 19 cycles after the release and then every 4 cycles, so no flag is raised. A divided clock that is dead
from reset (TEST.HOLD_D4 set before ``mrst_n`` is released) is flagged 40 cycles after ``rst_m_n`` is released, 42 after
``mrst_n``. Its domain stays in reset until the clock runs, because its reset synchronizer needs two of its own edges.

The stuck levels go to the status snapshot through a sticky register that keeps any stuck cycle since the previous
snapshot.

Disturbed epochs
----------------

``epoch_disturbed`` is an ``mclk`` register that the phasemeters sample with the CIC dump. It is set in the cycle after
any cycle of the epoch in which a hold is set or in effect, or a stuck level is high, and it starts again from the events
of the new epoch at the edge after the boundary, so the dump at the boundary samples a settled value.
An event in the last 8 cycles of an epoch (counts 2040 to 2047) also marks the next epoch, because a hold there can move
or drop the boundary dump. The first epoch after reset is marked, because the divided domains leave reset a few
cycles into it.

A hold early in an epoch marks that epoch, but the words of the boundary dump belong to the epoch before, which the hold
did not touch. They are used if they arrive before the CORDIC loads the channel, and are invalid otherwise
(``dump_ready``, section Epoch counter and dividers).

Resets
======

``mrst_n`` and ``hresetn`` assert asynchronously. Each domain's reset comes from ``cmcu_rstsync``, which asserts at once
and releases after two edges of its own clock, and which passes the raw port through when ``test_mode`` is 1. The
dividers and the ``dds_ftw`` register are the exceptions (section Dividers in reset).

================  ===========  ==========================================================================
Reset             Clock        Released
================  ===========  ==========================================================================
``rst_m_n``       ``mclk``     second ``mclk`` edge after ``mrst_n`` rises
``rst_d2_n``      ``mclk_d2``  second ``mclk_d2`` edge after ``mrst_n`` rises (count 6)
``rst_d4_n``      ``mclk_d4``  second ``mclk_d4`` edge after ``mrst_n`` rises (count 12)
``rst_ftw_n``     ``mclk``     edge to count 3, while ``mclk_d4`` is held high
``rst_h_n``       ``hclk``     second ``hclk`` edge after ``hresetn`` rises
================  ===========  ==========================================================================

``rst_ftw_n`` is a register on ``mclk`` that clears only the ``dds_ftw`` register. It asserts one edge after ``mclk_d4``
has come to rest in reset, and it changes only while ``mclk_d4`` is high, at least five ``mclk`` cycles before the next
rising edge. In test mode it is ``rst_m_n``. The rest of the ensemble uses ``rst_d4_n``, and while only that is low the
ramp is held, so ``dds_ftw`` keeps its word.

Each reset is also seen on the other side through a ``cmcu_sync``: ``rst_m_n`` on ``hclk`` as MCLK_IN_RESET, and
``rst_h_n`` on ``mclk``. The AHB response logic is reset by ``hresetn`` only.

The AHB slave samples the bus at every ``hclk`` edge while ``rst_h_n`` is low, in flops without reset. One more flop,
cleared by ``hresetn`` and set at the first edge after the release, tells a transfer that started after the release from
one seen during reset. The slave keeps such a transfer and shows wait states, and the response logic takes it in place
of the bus at its first edge with ``rst_h_n`` high. That flop samples ``hresetn`` without a synchronizer. It acts only
together with a transfer taken at the same edge, and a master that starts one there has seen ``hresetn`` released well
before the edge.

What each reset does
--------------------

``mrst_n`` alone resets the counter, the dividers, the divided domains, every ``mclk`` unit and the active
configuration, and ``bb_out`` goes to 0 at once. The forwarded clocks come to rest high and ``dds_ftw`` takes its reset
word within six ``mclk`` edges (section Dividers in reset). The HCLK side keeps its registers and staging bank. Once it sees
MCLK_IN_RESET it ends an open window read with ERROR, refuses new window reads and COMMIT writes, drops a pending commit
and discards a snapshot being taken. From the cycle in which MCLK_IN_RESET reads 1, the snapshot registers and
STATUS.KRAM_READY and DDS_VALID read 0 until the first snapshot after the release, which comes at count 2040 of the
first epoch. The Kalman RAMs are initialized again (257 cycles).

``hresetn`` alone resets the AHB slave, the staging bank, IRQ_STATUS, IRQ_ENABLE, TEST, the snapshot registers, which
read 0 until the next snapshot, and the HCLK halves of the handshakes. Transfers take effect from the first ``hclk`` edge after the release, with the wait states that the CMCU
interface specification gives (Reset timing at the ports). The MCLK side keeps running and keeps its active
configuration, except when the reset meets a commit load, as the interface specification describes. Its halves of the
handshakes return to idle and ignore the request lines until they have been seen low. A unit read already requested is
finished and dropped.

Both together reset the whole block. The order of the releases is free.

Minimum lengths
---------------

=================  =================================  ==========================================================
Reset              Minimum low time                   Reason
=================  =================================  ==========================================================
``mrst_n`` alone   8 ``mclk`` and 3 ``hclk`` periods  two ``mclk_d4`` periods, and a low level long enough for
                   (65.2 ns)                          the ``hclk`` synchronizer to sample it twice
``hresetn`` alone  3 ``hclk`` periods (60 ns)         ``rst_h_n`` is then low for 5 ``hclk`` periods, many
                                                      ``mclk`` periods, so the MCLK side sees it
both               65.2 ns                            the longer of the two
=================  =================================  ==========================================================

A reset of the required length clears every handshake regardless of its state. The HCLK side sees the MCLK reset
before the MCLK side leaves it, so a window read or commit that the MCLK side had taken is ended on the HCLK side. The
MCLK halves do not act on a request line that was high when they left reset, so a request that the HCLK side has
already withdrawn is not served late.

Commit
======

A COMMIT write with bit 0 = 1 raises the commit request on ``hclk``. COMMIT_PENDING reads 1 from the cycle after the
write until the handshake is idle again, unless an MCLK reset drops the commit, and staging and COMMIT writes get ERROR
meanwhile, so the staging bank is stable while the MCLK side may read it.
The request reaches ``mclk`` through a two-flop synchronizer. In the cycle with
``epoch_count`` 0 the MCLK side loads the whole active configuration from the staging bank if it sees the request,
and raises its acknowledge. The new configuration is present from the cycle with count 1, and ``param_load`` is high in
that cycle. The Kalman engine copies the KPARAM words into u_kram_b from count 2 for 8 x ``CHANNELS`` cycles. The load
takes place at an edge that is no divided-clock edge, so the phasemeters take the new channel enables from their first
sample of the epoch (the edge to count 2) and the ensemble from its first ``mclk_d4`` edge of the epoch (count 4). The
NCO steps with the new NCO_FTW from its step at the edge to count 3.

The acknowledge reaches ``hclk`` through a synchronizer, the request is withdrawn, the MCLK side drops its acknowledge,
and COMMIT_PENDING clears about 0.2 us after the boundary.

When the MCLK view of ``hresetn`` asserts while a load runs, or in the 4 cycles after it ends, the staging words read
at the boundary may mix old and reset values. The MCLK side then loads the reset values into the whole active
configuration at once, and issues a second ``param_load`` as soon as the running copy has ended. The second copy ends
near count 2 x (8 x ``CHANNELS`` + 2), before the CORDIC finishes, so the engine, which waits for the last load, never
starts on a mixed set.

Status snapshot
===============

In the cycle with ``epoch_count`` 2040 the MCLK side captures the snapshot (epoch number, history and log pointers,
update cycles, measurement valid, seeded and jump flags, stuck flags since the previous snapshot, KRAM_READY and
DDS_VALID) if the previous one has been acknowledged, and raises its request. On ``hclk`` the snapshot is copied, held
for two more cycles, and then made visible and ORed into IRQ_STATUS at the same edge, about 7 ``hclk`` cycles after
count 2040. The two cycles let an MCLK reset that asserted while the copy was made reach ``hclk``, and such a copy is
discarded. A snapshot made visible before MCLK_IN_RESET rises stands,
with the IRQ_STATUS bits it set.

Window reads
============

A window read raises a request on ``hclk`` with the window and address held stable. After a two-flop synchronizer the
MCLK side pulses ``ahb_req`` to the owning unit for one cycle and waits for its ``ahb_ack``. It keeps the data and raises
its acknowledge, which returns to ``hclk`` through a synchronizer. The HCLK side copies the data, holds it for two cycles
for the same reason as the snapshot, and completes the transfer. A new read waits until the previous acknowledge has
fallen. If the HCLK side is reset while a unit read is outstanding, the MCLK side waits for that read's acknowledge
before it accepts a new request, so there is never more than one outstanding.

Baseband bus
============

``cmcu_bus_pipe`` holds two 64-bit registers on ``mclk``, ``stage1_q`` near ``bb_in`` on the west edge and ``stage2_q``
near ``bb_out`` on the east edge, both reset by ``rst_m_n``. ``bb_out`` is ``bb_in`` delayed by exactly two cycles, and 0
during reset and for the first two cycles after it.

Crossings
=========

Every signal between ``hclk`` and ``mclk`` passes a ``cmcu_sync`` two-flop synchronizer, except the data that a
handshake holds stable: the staging bank (read at a commit load), the window select and address, the window read data
and the snapshot words. These are read only while their handshake keeps them still, at least one period of the reading
clock after they settle, and are timed with a maximum delay of one period of the reading clock.

============================  ===========  ===========  ==========================================
Crossing                      From         To           Kind
============================  ===========  ===========  ==========================================
``rst_m_n``                   ``mclk``     ``hclk``     synchronizer (MCLK_IN_RESET)
``rst_h_n``                   ``hclk``     ``mclk``     synchronizer
TEST hold bits                ``hclk``     ``mclk``     synchronizer
commit request / acknowledge  both         both         synchronizer, four-phase
snapshot request / ack        both         both         synchronizer, four-phase
window request / ack          both         both         synchronizer, four-phase
staging bank                  ``hclk``     ``mclk``     held data
window select and address     ``hclk``     ``mclk``     held data
window read data              ``mclk``     ``hclk``     held data
snapshot words                ``mclk``     ``hclk``     held data
divider toggles               divided      ``mclk``     synchronizer
============================  ===========  ===========  ==========================================

Testbenches
===========

Two scratch benches were run on the RTL with Verilator 5.046.

========================================================================  ===========================================
Run                                                                       Result
========================================================================  ===========================================
``cmcu_clkrst``: reset released in each ``mclk_d4`` phase (12 cases) and  no false stuck flag, every ``adc_clk`` and
20 random resets, holds of 1, 2, 3, 5, 9 cycles on each divider in each   ``dds_clk`` period whole and on its count,
phase, hold across the boundary, ``mclk_d4`` and ``mclk_d2`` dead from    stuck exactly when a period reached 9
reset, test mode                                                          cycles, 145,537 checks, pass
full block: reset values, staging read back, 16 unmapped addresses, size  37,280 checks, pass
and alignment, read-only and window writes, windows, commit and pending
ERROR (also in the COMMIT data phase), W1C and ``irq``, HOLD_D4 before
``mrst_n``, ``mrst_n`` at 58 offsets in a window read, ``hresetn`` at 39
offsets around a commit load, both resets together, bus delay
========================================================================  ===========================================

Each bench was seen to fail on a changed RTL: a ``mclk_d4`` release at count 2 mod 4 (short low phase), arming after 4
cycles (false stuck flags), no carry of late events into the next epoch, no default load, no window guard, no pending
check in the COMMIT data phase, no W1C, and a one-stage bus.
