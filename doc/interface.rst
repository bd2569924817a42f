============================
CMCU interface specification
============================

The CMCU is seen from outside through four groups of ports: the ``mclk`` family with its resets, the ADC and DDS
interfaces on the forwarded divided clocks, the pass-through baseband bus, and a 32-bit AHB-Lite slave on ``hclk``. This
document gives every port and register, the memory windows, the responses and the outcome wherever two requests meet.
The function behind the registers is in the CMCU specification, and the clocks and resets in its Control section.

Ports
=====

Widths are for ``CHANNELS`` = 4 where they depend on it. Budgets are the share of the reference clock's period taken
outside the block, counted at the port.

==================  =====  ==============  ============  ================  ===================================================
Name                Dir    Width           Clock         Budget            Description
==================  =====  ==============  ============  ================  ===================================================
``mclk``            in     1                                               master clock, 122.76 MHz (8.146 ns)
``mrst_n``          in     1               async                           MCLK family reset, active low
``adc_data``        in     14 x CHANNELS   ``adc_clk``   input 40%         channel c in bits [14c+13:14c], two's complement
``adc_valid``       in     1               ``adc_clk``   input 40%         sample valid for all channels
``adc_clk``         out    1               forwarded                       ``mclk_d2``, 61.38 MHz
``test_mode``       in     1               static                          1 bypasses the dividers and reset synchronizers
``scan_en``         in     1               static                          scan shift enable, 0 in functional mode
``scan_in``         in     8               ``mclk``      input 40% shift   scan chain inputs
``scan_out``        out    8               ``mclk``      output 40% shift  scan chain outputs, 0 in the RTL
``bb_in``           in     64              ``mclk``      input 45%         baseband bus from the west
``bb_out``          out    64              ``mclk``      output 45%        ``bb_in`` two ``mclk`` cycles later
``dds_ftw``         out    48              ``dds_clk``   output 50%        DDS tuning word, unsigned
``dds_clk``         out    1               forwarded                       ``mclk_d4``, 30.69 MHz
``hclk``            in     1                                               AHB clock, 50 MHz, asynchronous to ``mclk``
``hresetn``         in     1               async                           HCLK reset, active low
``hsel``            in     1               ``hclk``      input 55%         AHB-Lite slave select
``haddr``           in     16              ``hclk``      input 55%         byte address
``htrans``          in     2               ``hclk``      input 55%         NONSEQ and SEQ start a transfer
``hwrite``          in     1               ``hclk``      input 55%         1 for a write
``hsize``           in     3               ``hclk``      input 55%         must be 3'b010
``hwdata``          in     32              ``hclk``      input 55%         write data, in the data phase
``hready``          in     1               ``hclk``      input 55%         bus ready
``hrdata``          out    32              ``hclk``      output 55%        read data, registered, 0 outside a read data phase
``hreadyout``       out    1               ``hclk``      output 55%        slave ready
``hresp``           out    1               ``hclk``      output 55%        1 for ERROR
``irq``             out    1               ``hclk``      output 55%        OR of IRQ_STATUS and IRQ_ENABLE, registered
==================  =====  ==============  ============  ================  ===================================================

The ADC launches ``adc_data`` and ``adc_valid`` on the rising edge of ``adc_clk``, and the DDS captures ``dds_ftw`` on the
rising edge of ``dds_clk``. Both forwarded clocks rise together at every epoch boundary. Every edge of either clock is
at a rising edge of ``mclk``, and no high or low phase is shorter than half the nominal period, also when ``mrst_n`` is
asserted or released. ``dds_ftw`` changes only where no rising edge of ``dds_clk`` follows within its output budget.

When ``mrst_n`` is asserted, ``bb_out`` goes to 0 at once. Each forwarded clock finishes the phase it is in and then
stays high, ``adc_clk`` from the fourth ``mclk`` edge after the assertion at the latest and ``dds_clk`` from the fifth.
``dds_ftw`` keeps its word until ``dds_clk`` rests and takes its reset word (DDS_NOMINAL's reset value) by the sixth
``mclk`` edge. While ``mclk`` is stopped the two clocks and ``dds_ftw`` keep their state, and the same sequence follows
the first ``mclk`` edges. After the release, ``adc_clk`` first rises at the sixth ``mclk`` edge after ``mrst_n`` rises
and ``dds_clk`` at the tenth, where the DDS captures the reset word.

AHB-Lite transfers
==================

Only 32-bit, word-aligned transfers are supported. Register writes have no wait states. A register read takes exactly
one wait state, because the read multiplexer spans the register file and cannot meet the ``hrdata`` output budget in
the cycle after the address phase. Its output is registered in the wait state, and ``hrdata`` is driven straight from
that register. Reads of a memory window insert wait states until the data has crossed from ``mclk``. ``htrans`` BUSY
and IDLE are answered with a zero-wait OKAY. A transfer that starts in the first two cycles after ``hresetn`` is
released has extra wait states (see Reset timing at the ports).

An ERROR response takes two cycles: ``hreadyout`` = 0 with ``hresp`` = 1, then ``hreadyout`` = 1 with ``hresp`` = 1. A
transfer that gets ERROR changes nothing. ERROR is given for:

* an unmapped address, including registers and windows of channels at or above ``CHANNELS``,
* ``hsize`` other than 3'b010, or ``haddr[1:0]`` not zero,
* a write to a read-only register or to a memory window,
* a write to a staging register or to COMMIT while a commit is pending, including a transfer whose address phase
  coincides with the data phase of a COMMIT write that starts a commit,
* a memory window read or a COMMIT write while STATUS.MCLK_IN_RESET is 1,
* a memory window read that is still open when STATUS.MCLK_IN_RESET rises.

A read of COMMIT returns 0 with OKAY.

Register map
============

=========  ================  ======  ====================================================================
Address    Name              Access  Content
=========  ================  ======  ====================================================================
0x0000     ID                RO      0x434D4355
0x0004     CONFIG            RO      [7:0] CHANNELS, [15:8] version 1
0x0008     STATUS            RO      [0] COMMIT_PENDING, [1] MCLK_IN_RESET, [2] KRAM_READY, [3] DDS_VALID
0x000C     COMMIT            WO      bit 0 = 1 starts a commit
0x0010     IRQ_STATUS        R/W1C   [4:0] JUMP per channel, [8] STUCK_D2, [9] STUCK_D4
0x0014     IRQ_ENABLE        RW      same bits as IRQ_STATUS
0x0018     TEST              RW      [0] HOLD_D2, [1] HOLD_D4
0x001C     EPOCH             RO      epoch number of the last snapshot
0x0020     HIST_PTR          RO      [8:0] next history index
0x0024     LOG_PTR           RO      [8:0] next log index
0x0028     UPDATE_CYCLES     RO      [15:0] largest cycles of one channel update since reset, skipped
                                     channels not counted
0x002C     CHANNEL_STATUS    RO      [4:0] measurement valid in the last epoch, [12:8] seeded
0x0040     CTRL              RW      [4:0] CH_ENABLE (staging)
0x0044     NCO_FTW           RW      staging
0x0048     SERVO_KP          RW      staging
0x004C     SERVO_KI          RW      staging
0x0050     DDS_NOMINAL_LO    RW      staging, bits 31:0 of the nominal tuning word
0x0054     DDS_NOMINAL_HI    RW      staging, [15:0] bits 47:32 of the nominal tuning word
0x0060+4c  WEIGHT[c]         RW      staging
0x0080+4c  PHASE_OFFSET[c]   RW      staging
0x0100     KPARAM[c][k]      RW      staging, at 0x0100 + 0x20c + 4k
0x1000     KRAM_A            RO      window, 256 words to 0x13FF
0x1400     KRAM_B            RO      window, 256 words to 0x17FF
0x2000     LOG               RO      window, 512 entries to 0x2FFF
0x4000     HIST[c]           RO      window, 512 words at 0x4000 + 0x800c
=========  ================  ======  ====================================================================

Bits not listed read as 0 and ignore writes. Bits of channels at or above ``CHANNELS`` read as 0.

Direct registers
----------------

====================  ====  ======  =====  ===================================================================
Register              Bits  Access  Reset  Description
====================  ====  ======  =====  ===================================================================
STATUS.COMMIT_PEND.   0     RO      0      a commit is in progress, from the end of the COMMIT write until the
                                           handshake is idle again
STATUS.MCLK_IN_RESET  1     RO      0      the MCLK side is in reset, as seen on ``hclk``
STATUS.KRAM_READY     2     RO      0      both Kalman RAMs are initialized (from the snapshot)
STATUS.DDS_VALID      3     RO      0      the ensemble has given a complete result (from the snapshot)
COMMIT                0     WO      0      write 1 to start a commit, write 0 has no effect
IRQ_STATUS.JUMP       4:0   R/W1C   0      set by a snapshot whose channel jump flag is 1
IRQ_STATUS.STUCK_D2   8     R/W1C   0      set by a snapshot that carries a stuck ``mclk_d2``
IRQ_STATUS.STUCK_D4   9     R/W1C   0      set by a snapshot that carries a stuck ``mclk_d4``
IRQ_ENABLE            9:0   RW      0      enables of the IRQ_STATUS bits
TEST.HOLD_D2          0     RW      0      hold the ``mclk_d2`` divider at its level
TEST.HOLD_D4          1     RW      0      hold the ``mclk_d4`` divider at its level
EPOCH                 31:0  RO      0      epoch number at the last snapshot
HIST_PTR              8:0   RO      0      history index that the next epoch writes
LOG_PTR               8:0   RO      0      log index that the next entry takes
UPDATE_CYCLES         15:0  RO      0      largest ``mclk`` cycles of one channel update since ``mrst_n``,
                                           not counting a skipped channel, 0 until a channel has run
CHANNEL_STATUS        4:0   RO      0      channel gave a valid measurement in the epoch of the snapshot
CHANNEL_STATUS        12:8  RO      0      channel is seeded (the Kalman engine's ``kf_seeded``), cleared when
                                           the channel is disabled
====================  ====  ======  =====  ===================================================================

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` registered on ``hclk``, so it follows a change one cycle later. A snapshot
sets its IRQ_STATUS bits at the ``hclk`` edge at which its registers change. When a snapshot sets a bit in the same
cycle in which a write clears it, the bit stays set. A stuck flag is carried by the next snapshot even when the clock
has recovered before it, so every stuck event is seen once. While a hold bit is set the monitor flags the held clock
again in every epoch.

STATUS.KRAM_READY and DDS_VALID and the registers EPOCH to CHANNEL_STATUS come from the status snapshot. They read 0
in every read that returns STATUS.MCLK_IN_RESET = 1, until the first snapshot after the MCLK side leaves reset,
and after ``hresetn`` until the next snapshot.

Staging registers
-----------------

=================  =====  ===============  ===========================================================
Register           Bits   Reset            Description
=================  =====  ===============  ===========================================================
CTRL.CH_ENABLE     4:0    0                channel enables, all channels disabled after reset
NCO_FTW            31:0   0                NCO frequency word, see the Measurement section
SERVO_KP           31:0   0x00008000       see the Ensemble section for the format
SERVO_KI           31:0   0x00002000       see the Ensemble section for the format
DDS_NOMINAL        47:0   0x555555555555   nominal DDS tuning word, also the reset word of ``dds_ftw``
WEIGHT[c]          31:0   0x00008000       see the Ensemble section for the format
PHASE_OFFSET[c]    31:0   0                phase word added to the unwrapped phase (LSB 2^-16 cycle)
KPARAM[c][k]       31:0   per k            Kalman parameters, formats and reset values in the Kalman
                                           engine section (Parameters)
=================  =====  ===============  ===========================================================

The staging registers are reset by ``hresetn`` only. The active configuration on ``mclk`` has the same reset values and
is reset by ``mrst_n``. Staging writes are accepted while the MCLK side is in reset.

Memory windows
==============

The windows are read-only. Each read crosses to ``mclk`` and is served by the owning unit in a cycle in which the unit
does not use the port itself.

========  =================================  ====================================================================
Window    Address                            Content
========  =================================  ====================================================================
KRAM_A    0x1000 + 4a, a = 0..255            word a of u_kram_a (layout in the Kalman engine section)
KRAM_B    0x1400 + 4a, a = 0..255            word a of u_kram_b, KPARAM[c][k] at a = 16c + k
LOG       0x2000 + 8i (+4)                   log entry i, bits 31:0 at +0 and bits 63:32 at +4
HIST[c]   0x4000 + 0x800c + 4i, i = 0..511   history word i of channel c, {phase[31:1], valid}
========  =================================  ====================================================================

A window read takes 10 to 12 wait states when the unit serves it at once. The unit can add its own delay: one ``mclk``
cycle for the history, up to 11 ``mclk`` cycles while the Kalman engine runs, 8 x ``CHANNELS`` during a parameter load
(KRAM_B), and up to 257 while the Kalman RAMs are initialized after ``mrst_n`` (about 3 us in total). A read that
follows a read cut by ``hresetn`` also waits until the unit has answered the cut read, and one ``mclk`` cycle more
(see Resets during a handshake). History and log entries not written since reset return whatever the SRAM holds.

Where requests meet
===================

================================  =====================================================================================
Case                              Outcome
================================  =====================================================================================
Window read and a history write   The write goes first, a read of the entry being written returns the new word
                                  (Measurement section, Window reads).
Window read and a log write       The write goes first, see the Ensemble section for the entry timing.
Window read and a Kalman write    The write takes port B and the read follows in a later cycle with the word as it
                                  stands then. Words of the channel being processed may hold intermediate values
                                  (Kalman engine section, Window reads).
COMMIT against the boundary       A COMMIT write whose data phase ends at least 4 ``mclk`` cycles before the end of
                                  epoch cycle 0 is applied at that boundary. One that ends within those 4 cycles
                                  is applied there or at the next boundary; the order is free and the set is whole
                                  either way.
Staging write while pending       ERROR, the register keeps its value. The staging bank is stable from the COMMIT
                                  write until COMMIT_PENDING reads 0.
Snapshot against a read           A read returns the value before or after the snapshot, never a mixture, because the
                                  registers change in one ``hclk`` cycle.
W1C against a snapshot            The bit stays set.
================================  =====================================================================================

Resets during a handshake
-------------------------

Each reset reaches the other clock domain through a synchronizer, for assertion and release, and a reset of either side
returns both halves of every handshake to idle.

=================================  ==================================================================================
Case                               Outcome
=================================  ==================================================================================
``mrst_n`` during a window read    ERROR once MCLK_IN_RESET rises, or the correct data if the read completed first.
                                   The transfer never hangs. Data captured when the reset asserts is discarded.
Window read while MCLK in reset    ERROR
``mrst_n`` during a commit         The commit is dropped and COMMIT_PENDING clears. The active configuration takes
                                   its reset values with the rest of the MCLK side. Commit again once
                                   MCLK_IN_RESET is 0. A COMMIT write that got OKAY just before MCLK_IN_RESET was
                                   seen is dropped as well, and COMMIT_PENDING may read 0 from the cycle after the
                                   write. Read MCLK_IN_RESET with COMMIT_PENDING.
``mrst_n`` during a snapshot       A snapshot made visible before MCLK_IN_RESET rises stands, with the IRQ_STATUS
                                   bits it set. A later one is discarded and sets no IRQ_STATUS bit.
``hresetn`` during a window read   The transfer is lost with the bus reset. The MCLK side finishes the unit read
                                   and drops the data, also when the unit answers after the bus has left reset.
                                   A window read started after the reset waits until then and returns its own
                                   word.
``hresetn`` before the commit      The request is withdrawn and the staging bank returns to its reset values. The
is loaded                          active configuration keeps its previous contents.
``hresetn`` during a commit load   When the MCLK view of ``hresetn`` asserts while the load runs (epoch cycles 0 to
                                   8 x ``CHANNELS`` + 2) or within 4 ``mclk`` cycles after it, the whole active
                                   configuration takes its reset values and a second parameter load writes the
                                   default KPARAM words, before the Kalman engine may start. Otherwise the committed
                                   set stays. The configuration is never a mixture of the two. When the reset
                                   values are loaded after epoch count 4, though, the ensemble has already latched
                                   the committed WEIGHT, SERVO_KP, SERVO_KI, DDS_NOMINAL and CH_ENABLE, and
                                   computes that epoch's target with them.
=================================  ==================================================================================

Reset timing at the ports
-------------------------

While ``hresetn`` is low the slave shows ``hreadyout`` = 1, ``hresp`` = 0 and ``hrdata`` = 0 and takes no transfer.
When ``hresetn`` is deasserted after a rising edge of ``hclk``, as AHB-Lite specifies, a transfer may have its address
phase at the next rising edge.

``hresetn`` is extended internally by two ``hclk`` cycles, and the HCLK side leaves reset at the second rising edge
after the deassertion. The slave keeps the address phase of a transfer that starts at the first or second edge and
inserts wait states until the HCLK side has left reset. The transfer then completes as usual, with the extra wait states
below. Transfers from the third edge on have the wait states given in AHB-Lite transfers.

=============================  ===================================
Address phase at               Extra wait states
=============================  ===================================
first edge after the release   2
second edge                    1
=============================  ===================================

STATUS.MCLK_IN_RESET rises within 3 ``hclk`` cycles after ``mrst_n`` asserts and falls within 2 ``mclk`` and
3 ``hclk`` cycles after it is deasserted (77 ns). Minimum reset lengths are given in the Control section of the CMCU
specification.
