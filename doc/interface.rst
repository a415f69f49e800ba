.. ==========================================================================
.. interface.rst -- ERLCORR ports, registers and output frame
.. ==========================================================================

=====================================
ERLCORR interface specification
=====================================

ERLCORR is the correlator and calibration chip of a 12-receiver L-band
radiometer. This document gives what is seen at its pins: the ports, the
sample format, the SPI protocol and registers, the memory window and the
output frame. It is complete enough to verify the chip from its pins.

1 Ports
=======

The chip has 44 signal pads and 20 supply pads. The signal ports are
listed in the following table. Every input is a ``sg13g2_IOPadIn`` and
every output a ``sg13g2_IOPadOut16mA``.

==================  ===  =====  ============================================
Port                Dir  Edge   Function
==================  ===  =====  ============================================
``rx_data[23:0]``   in   W N E  receiver samples, DDR; receiver k on bits 2k (I) and 2k+1 (Q)
``rx_clk``          in   S      forwarded sample clock, 44.44 MHz
``clk``             in   S      core clock, 133.33 MHz
``rst_n``           in   S      chip reset, active low
``test_mode``       in   S      1 selects scan test; 0 in operation
``scan_en``         in   S      scan shift enable; 0 in operation
``spi_sclk``        in   S      SPI clock, up to 10 MHz
``spi_cs_n``        in   S      SPI chip select, active low
``spi_mosi``        in   S      SPI data in
``spi_miso``        out  S      SPI data out
``irq``             out  S      interrupt, active high
``out_clk``         out  E      forwarded output clock, clk / 4
``out_data[3:0]``   out  E      output nibble
``out_frame``       out  E      high while a frame is sent
``ctl_sync``        out  E      Walsh phase-switch sync
``ctl_noise_on``    out  E      correlated noise source on
``ctl_noise_high``  out  E      noise source at its high level
``ctl_load``        out  E      receivers switched to the matched load
==================  ===  =====  ============================================

In scan test (``test_mode`` = 1) ``rx_data[7:0]`` are the scan inputs, and
``out_data[3:0]``, ``out_frame``, ``ctl_noise_on``, ``ctl_noise_high`` and
``ctl_load`` are the scan outputs.

2 Receiver samples
==================

2.1 Sample format
-----------------

Each receiver sends one complex sample per ``rx_clk`` period on two pins,
I on ``rx_data[2k]`` and Q on ``rx_data[2k+1]``. The sign bit is driven
after the rising edge of ``rx_clk`` and the magnitude bit after the
falling edge. The chip captures the sign on the falling edge and the
magnitude on the next rising edge. Both bits must be stable from 5.0 ns
after the edge that launches them until 1.0 ns after the next edge.

The value of a component is given in the following table.

====  =========  =====
Sign  Magnitude  Value
====  =========  =====
0     0          +1
0     1          +3
1     0          -1
1     1          -3
====  =========  =====

2.2 Slots and slips
-------------------

The core divides its clock into slots of three cycles, and one sample of
all 12 receivers is taken into the correlator in each slot. ``rx_clk``
must be frequency locked to ``clk`` / 3. The samples pass an 8-word
FIFO. After reset, after a soft reset and after every slip, no sample is
taken until the FIFO holds four words. A slot that finds the FIFO empty
is a slip. Each run of consecutive samples dropped at a full FIFO is one
slip. A slip sets ``STATUS.SLIP`` and ``STATUS.ALIGN``, increments
``SLIPS``, and restarts the fill to four words. Each slot that passes
without a sample is a refill slot, and its products are zero. After the
start, ``rx_clk`` may gain one sample or lose two against ``clk`` / 3
without a slip.

The latency from a change of ``ctl_sync`` to the first sample that the
receivers send after it is fixed while no slip occurs and the phase of
``rx_clk`` against ``clk`` holds. Each sample that ``rx_clk`` gains or
loses after the start moves it by one sample. It can differ by one
sample from one reset or slip to the next.

2.3 Walsh demodulation
----------------------

The Walsh sequence has 16 steps of ``WALSH_STEP`` slots and restarts at
every frame boundary. Receiver k follows Walsh function
``w = WALSH_INDEX[k]``. In step s its sign is inverted when the parity of (w
AND s) is odd. ``ctl_sync`` is high during step 0. The chip inverts both
sign bits of receiver k's sample in slot n when that receiver's Walsh sign
of slot n - ``WALSH_DELAY`` was inverted. The host sets ``WALSH_DELAY``
after each reset and after each slip by checking the correlated-noise
phase at the candidate delays. The chip's own share of the delay, from a
change of ``ctl_sync`` at the pin to the slot that takes the first sample
launched after it, is 7 slots, one more or less from one reset to the
next, so ``WALSH_DELAY`` 0 to 15 covers a receiver latency of up to 7
slots. Slots before frame 0 of a run count as not inverted, so with
``BLANK_DUMPS`` = 0 frame 0 accumulates up to ``WALSH_DELAY`` slots
demodulated with those signs. ``ctl_sync`` stays high for longer than one
step when a frame boundary falls in step 0, so receivers count the steps
after step 0 from its fall.

3 Calibration sequence
======================

3.1 Dumps and frames
--------------------

A dump is 256 slots (768 cycles). A frame is ``FRAME_DUMPS`` dumps. Each
dump has one calibration phase, given by the pattern. The pattern has 16
entries, advances every ``DUMPS_PER_STEP`` dumps, wraps after entry 15 and
restarts at entry 0 at every frame. The phases and the control outputs
that they drive are given in the following table.

=====  ===========================  ================  ==================  ============
Code   Phase                        ``ctl_noise_on``  ``ctl_noise_high``  ``ctl_load``
=====  ===========================  ================  ==================  ============
0      sky (S)                      0                 0                   0
1      correlated noise high (H)    1                 1                   0
2      correlated noise low (L)     1                 0                   0
3      matched load (M)             0                 0                   1
=====  ===========================  ================  ==================  ============

The control outputs change only at dump boundaries, and ``ctl_sync`` only
at slot boundaries. The first ``BLANK_DUMPS`` dumps of each step are
settling dumps and are not accumulated. The chip counts the accumulated
dumps of each phase in the frame (N_S, N_H, N_L, N_M).

3.2 Settings
------------

``FRAME_DUMPS``, ``STEP``, ``PATTERN``, ``WALSH_STEP`` and
``WALSH_INDEX`` are copied into the sequencer at every frame boundary, so a
write takes effect at the next frame. On that copy a value of 0 for
``FRAME_DUMPS``, ``DUMPS_PER_STEP`` or ``WALSH_STEP`` is taken as 1, and
``BLANK_DUMPS`` is limited to ``DUMPS_PER_STEP`` - 1. ``WALSH_DELAY``
takes effect in the next slot.

3.3 Run and stop
----------------

``CTRL.RUN`` = 1 starts frame 0 in the next slot, with the pattern at
entry 0 and the Walsh sequence at step 0. While the chip is stopped every
control output is low. Clearing ``CTRL.RUN`` is a stop request. The dump
in progress ends and its drain completes, the solver abandons its solve,
the output port finishes the frame that it is sending, and then
``STATUS.IDLE`` sets. The frame in progress at the stop is discarded. The
gains are kept.

4 Host interface
================

4.1 SPI transactions
--------------------

The SPI interface uses mode 0 (data sampled on the rising edge of
``spi_sclk`` and changed on the falling edge), most significant bit
first. ``spi_sclk`` is high and low for at least 50 ns each. A
transaction starts with ``spi_cs_n`` falling and ends with it rising. It starts with a command byte, whose bit 7 is the read flag and
bits 6:0 the register address.

- A write has 40 clocks: the command byte with bit 7 clear, then 32 data
  bits. The write takes effect within 10 ``clk`` cycles after the 40th
  rising edge.
- A read has 48 clocks: the command byte with bit 7 set, one dummy byte
  and 32 data bits on ``spi_miso``. The register is sampled within 10
  ``clk`` cycles after the 8th rising edge. ``spi_miso`` is driven from the
  falling edge after the 16th rising edge.

A write that ends before its 40th clock, or a read that ends before its
8th, has no effect. Clocks after the 40th of a write or the 48th of a read
are ignored. A read cut short after its 8th clock has sampled the
register, so a read of ``MEM_DATA`` still increments ``MEM_ADDR``.
``spi_miso`` is low outside a read's data bits. The host must keep ``spi_cs_n`` high for
at least 100 ns between transactions, and low for at least 50 ns before
the first rising edge and after the last falling edge of ``spi_sclk``.

4.2 Registers
-------------

The registers are listed in the following table. Unused bits read 0 and
are ignored on write. R/W1C bits are cleared by writing 1.

=======  =================  ======  ===========  ================================================
Addr     Name               Access  Reset        Fields
=======  =================  ======  ===========  ================================================
0x00     ``ID``             R       0x45524C31   chip identifier
0x01     ``CTRL``           RW      0x00000000   [0] RUN, [1] SRST
0x02     ``STATUS``         R/W1C   0x00000001   [0] IDLE (R), [1] SLIP, [2] OVERRUN, [3] SKIP,
                                                 [4] WINERR, [5] STALL, [6] FRAME, [7] ALIGN (R)
0x03     ``IRQ_EN``         RW      0x00000000   enables of STATUS[6:1]
0x04     ``FRAME_DUMPS``    RW      0x0000002C   [15:0] dumps per frame
0x05     ``STEP``           RW      0x00000103   [7:0] DUMPS_PER_STEP, [15:8] BLANK_DUMPS
0x06     ``PATTERN``        RW      0x84848484   entry n in bits [2n+1:2n]
0x07     ``WALSH``          RW      0x00000010   [7:0] WALSH_STEP, [11:8] WALSH_DELAY
0x08     ``WALSH_INDEX0``   RW      0x87654321   receiver k (0 to 7) in bits [4k+3:4k]
0x09     ``WALSH_INDEX1``   RW      0x0000CBA9   receiver 8 + k (0 to 3) in bits [4k+3:4k]
0x0A     ``SLIPS``          R       0x00000000   [15:0] slips since reset, saturating
0x0B     ``ERRORS``         R       0x00000000   [15:0] overruns, [31:16] stalls, saturating
0x0C     ``FRAMES``         R       0x00000000   frames sent since reset
0x0D     ``MEM_ADDR``       RW      0x00000000   [7:0] word, [11:8] memory
0x0E     ``MEM_DATA``       RW      0x00000000   memory window data
0x0F     ``SOLVER``         R       0x00000000   [15:0] cycles of the last solve, skipped or not
=======  =================  ======  ===========  ================================================

Reads of other addresses return 0, and writes to them are ignored.

Writing 1 to ``CTRL.SRST`` starts a soft reset, and the bit reads 1 until
it ends (section 5.2). ``STATUS.ALIGN`` is set by every slip and cleared by
every write to ``WALSH``. ``STATUS.FRAME`` sets when a frame has been sent.
``irq`` is high while any bit of STATUS[6:1] AND IRQ_EN[6:1] is set.

4.3 Memory window
-----------------

``MEM_ADDR`` selects one word of the 10 SRAMs, as given in the following
table. ``MEM_DATA`` reads or writes that word, and every access to
``MEM_DATA`` increments the word field (modulo 256).

=============  ===================================================
Memory field   SRAM
=============  ===================================================
0 to 7         accumulator bank 4h + p: half h, phase code p
8              model table and solver state
9              frame buffer
10 to 15       none; reads return 0, writes are ignored
=============  ===================================================

Frame 0 of a run uses the half of the frame that the stop discarded; a
chip or soft reset selects half 0.

The window is open only while ``STATUS.IDLE`` is 1. An access while it is
0 is ignored, a read returns 0, and ``STATUS.WINERR`` sets. The word
field still increments.

Table words 0 to 65 hold the model visibility M_b of baseline b, real
part in bits 31:16 and imaginary part in bits 15:0, both signed. The host
loads them through the window. Words 128 to 193 hold the scaled D_b of
the last solve, in the same format. The other table words are not used.

5 Resets
========

5.1 Chip reset
--------------

``rst_n`` low resets the whole chip, registers included. It must stay low
for at least 400 ns, with ``clk`` and ``rx_clk`` running, and must rise
while ``spi_sclk`` is low and at least 50 ns before its next rising edge.
A transaction with a clock edge of ``spi_sclk`` before the rise of
``rst_n`` has no effect, and a read returns 0. A transaction whose first
clock follows the rise is taken. ``STATUS.IDLE`` is 1 after the reset.

5.2 Soft reset
--------------

A soft reset clears capture, sequencer, correlator, accumulator, solver
and output port, the gains included. It keeps the registers, except
``SOLVER``, which reads 0, the counters and the SRAM contents, and leaves
``CTRL.RUN`` cleared. It starts and ends at slot boundaries and lasts 6
slots (135 ns), which covers four ``rx_clk`` periods. During it the
control outputs are low, and samples are dropped without a slip. A frame
being sent on the output port is cut at the next nibble boundary and
``out_frame`` falls there, while ``out_clk`` keeps running. A cut frame
is not counted in ``FRAMES`` and does not set ``STATUS.FRAME``.
``STATUS.IDLE`` is 1 after it.

5.3 Chip select
---------------

``spi_cs_n`` high clears only the SPI bit count and shift register. A
transaction cut short is ignored.

6 Output port
=============

6.1 Timing
----------

``out_clk`` is ``clk`` divided by 4, high for two cycles and low for two.
``out_data`` and ``out_frame`` change only in the ``clk`` cycle that
follows a rising edge of ``out_clk``, and the receiver samples them on the
next rising edge of ``out_clk``. One nibble is sent per ``out_clk`` cycle,
most significant nibble of each word first. ``out_frame`` is high for the
1,376 nibbles of a frame and low between frames, when ``out_data`` is 0.

6.2 Frame
---------

A frame has 172 words of 32 bits, listed in the following table. Baseline
b numbers the pairs (i, j), i < j, in the order (0,1), (0,2) ... (0,11),
(1,2) ... (10,11).

==========  =====================================================================
Word        Content
==========  =====================================================================
0           frame marker 0x45524C43
1           frame number since ``CTRL.RUN`` was set, counting lost frames too
2           flags (table below)
3           [5:0] block exponent e of this frame's solve (0 when skipped)
4           [31:16] N_S, [15:0] N_H of this frame
5           [31:16] N_L, [15:0] N_M of this frame
6           [5:0] block exponent e_g of the solve that produced the gains
7           [31:16] N_H, [15:0] N_L of the solve that produced the gains
8           [15:0] solver cycles of this frame
9           [31:16] slips, [15:0] overruns, as they stand when the header is written, after the solve
10          ``FRAME_DUMPS`` in effect
11          ``STEP`` in effect
12          ``PATTERN`` in effect
13          ``WALSH``: WALSH_STEP as copied, WALSH_DELAY as at the frame's end
14, 15      0
16 + 2b     corrected visibility of baseline b, real part
17 + 2b     corrected visibility of baseline b, imaginary part
148 + k     sky power of receiver k
160 + k     gain g_k, real part in bits 31:16, imaginary part in bits 15:0
==========  =====================================================================

Words 10 to 13 hold the settings as the sequencer took them at the frame
boundary, after the rules of section 3.2: a 0 in ``FRAME_DUMPS``,
``DUMPS_PER_STEP`` or ``WALSH_STEP`` reads as 1, and ``BLANK_DUMPS`` as
limited to ``DUMPS_PER_STEP`` - 1.

The flags in word 2 are given in the following table. A frame is valid
when bits 0 to 2 are clear.

====  ========  ===================================================================
Bit   Name      Set when
====  ========  ===================================================================
0     SLIP      a slip occurred in this frame
1     REFILL    a slot of this frame had no sample
2     ALIGN     ``STATUS.ALIGN`` was set at some time during this frame
3     SKIP      the solve was skipped and the previous gains were used
4     FLOOR     the gains were reset to 1 during this solve
5     KEEP      a receiver kept its gain in an iteration (den below range)
6     HZERO     a receiver's inverse gain was set to 0
7     NOSOLVE   no solve has completed since reset, a skipped one not counted; gains are 1
8     STALL     the solver waited for the output port
9     LOST      the frame before this one was lost to an overrun
====  ========  ===================================================================

6.3 Scale of the output words
-----------------------------

Visibilities and powers are sums over the accumulated dumps of a frame.
Sky power word k is the sum of I^2 + Q^2 of receiver k over the N_S
sky dumps (256 N_S samples). The gains are complex numbers with 13
fractional bits (8192 is 1.0). The calibrated sky visibility, in the
units of the model table, is

  S_b = V'_b x N_H' x N_L' / (N_S x 2^e_g)

where V'_b is the corrected visibility (words 16 + 2b and 17 + 2b), N_S is
this frame's sky count (word 4) and e_g, N_H' and N_L' are those of the
solve that produced the gains (words 6 and 7). A frame with N_S = 0
carries zero visibilities and powers. With NOSOLVE set the gains are 1 and
S_b is not defined.

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
window access while not IDLE                ignored, read returns 0, ``STATUS.WINERR`` sets
window access and RUN set together          RUN clears IDLE first; the access is ignored
RUN cleared mid-drain                       the drain completes, then the stop proceeds
RUN cleared mid-solve                       the solve is abandoned; the gains are kept
RUN cleared mid-send                        the frame is sent in full, then IDLE sets
RUN set while stopping                      IDLE sets first, then frame 0 starts
setting written mid-frame                   takes effect at the next frame boundary
``WALSH_DELAY`` written                     takes effect in the next slot
swap while the solver holds the other half  solve abandoned, OVERRUN and LOST, no frame sent
frame ready while the port sends            the solver waits, STALL sets once
slip                                        SLIP, ALIGN; fill restarts at four words
FIFO full and empty in one slot             counted as one slip
SRST during a transaction on the SPI        the transaction completes normally
two status events in one cycle              both bits set; W1C of one keeps the other
W1C and a new event in one cycle            the bit stays set
counter at its maximum                      holds at all ones
==========================================  ===================================================
