.. ==========================================================================
.. spec.rst -- ERLCORR design specification
.. ==========================================================================

===================================
ERLCORR design specification
===================================

1 Design
========

ERLCORR is the digital correlator of an L-band synthetic-aperture
radiometer with 12 receivers. It captures 2-bit I and Q samples of every
receiver, forms the 66 complex cross products and 12 total powers of each
sample, accumulates them by calibration phase, solves once per frame for
the complex gain of each receiver, corrects the sky visibilities and sends
the frame on a 4-bit source-synchronous port. It drives the Walsh
phase-switch sync and the noise-injection controls of the receivers, and
is configured over SPI. Everything seen at the pins is specified in the
interface specification, which this document does not repeat.

The chip is one flat level, ``erlcorr``, in IHP SG13G2 with the kit's
standard cells, SRAMs and I/O cells. It contains the 64-pad ring, the
core logic and 10 SRAMs.

1.1 Units
---------

The units and their order in the data flow are given in the following
table.

====================  ====================================  ==============  ============================================
Unit                  Modules                               Clock           Function
====================  ====================================  ==============  ============================================
Input capture         ``rx_capture``                        rx_clk, clk     DDR capture, sample FIFO, Walsh removal
Sequencer             ``cal_sequencer``                     clk             slots, Walsh, pattern, dumps, frames, controls
Correlator array      ``corr_array``, ``corr_cell``,        clk             cross products, powers, pre-accumulation,
                      ``power_lane``                                        dump shadows
Long accumulator      ``long_acc``                          clk             drain of each dump into the bins
Gain solver           ``gain_solver``                       clk             gain estimate, correction, frame assembly
Output port           ``out_port``                          clk             frame buffer and nibble output
Host interface        ``spi_slave``, ``reg_file``           spi_sclk, clk   SPI, registers, memory window, interrupt
Chip top              ``erlcorr``                           all             pads, reset synchronizers, test multiplexers
====================  ====================================  ==============  ============================================

Kit cells are used only behind wrappers: ``sram_2p_256x32``,
``sram_1p_256x32``, ``clock_gate`` (``sg13g2_slgcp_1``), ``pad_in``,
``pad_out`` and ``pad_supply``. ``sync_2ff`` and ``reset_sync`` hold the
synchronizer flip-flops. Constants and shared types are in
``erlcorr_pkg``.

1.2 Core timeline
-----------------

The core clock is three times the sample rate. A free-running slot
counter in the sequencer divides it into slots of three cycles (cycles
0, 1 and 2), and every unit of the clk domain works on this grid. The
counter is cleared only by ``rst_n``. Slot-wide signals change only at
the end of cycle 2 and are stable through cycles 0 to 2 of their slot.

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks are given in the following table. No other clock is created.

=============  ==============  ===========  ============================================
SDC clock      Source          Period       Relation
=============  ==============  ===========  ============================================
``clk``        pad clk         7.5 ns       core clock
``rx_clk``     pad rx_clk      22.5 ns      asynchronous, frequency locked to clk / 3
``spi_sclk``   pad spi_sclk    100 ns       asynchronous
``out_clk``    port out_clk    30 ns        generated, clk / 4, forwarded
=============  ==============  ===========  ============================================

The output port's boundary registers are clocked by ``clk`` and load
only in the cycle that follows the rising edge of ``out_clk``, so their
paths to the pins carry a multicycle path of 3 core cycles for setup,
which a testbench assertion covers.

The crossings are the sample FIFO (Gray pointers through ``sync_2ff``,
with the write side's overflow flag carried inside the next word), the
SPI request toggles and holding registers, the read-data holding register
back to the SPI side, and the reset releases. Each is bounded by ``set_max_delay -ignore_clock_latency``
of 7.5 ns with ``set_false_path -hold``.

2.2 Resets
----------

The resets and what each clears are given in the following table. The
minimum length covers four periods of the slowest clock that the reset
clears, the two synchronizer stages and the pipeline that it empties.

==============  ===================================  ====================================  ============
Reset           Clears                               Release                               Minimum
==============  ===================================  ====================================  ============
``rst_n``       everything                           ``reset_sync`` in clk and rx_clk;     400 ns
                                                     asynchronous in spi_sclk
``CTRL.SRST``   clk datapath and rx_clk domain;      at a slot boundary; ``reset_sync``    6 slots
                keeps registers, counters, SRAMs     in rx_clk                             (135 ns)
``spi_cs_n``    SPI bit count and shift register     asynchronous                          100 ns
==============  ===================================  ====================================  ============

- ``rst_n`` asserts asynchronously everywhere. In the SPI domain it also
  clears the request toggles and holding registers. A transaction with a
  clock edge of ``spi_sclk`` before the rise of ``rst_n`` has no effect,
  and a read returns 0. A transaction whose first clock follows the rise
  is taken. A flip-flop cleared by ``spi_cs_n`` alone marks whether the
  first clock of the transaction has passed, and requests are armed only
  when that clock came after the rise.
- ``CTRL.SRST`` is a pulse of 18 cycles from the register file. It starts
  in cycle 0 of a slot, so the control outputs fall at a slot boundary and
  change at most once per sample. The slot counter and the ``out_clk``
  divider keep running. The output port takes it at its next nibble
  boundary. The rx_clk domain receives it through ``reset_sync``.
- ``spi_cs_n`` high clears only the SPI bit count and shift register.
  Request toggles toggle on the 40th rising edge of a write and the 8th of
  a read.

Registers that drive SRAM inputs have a synchronous reset only, so that
``rst_n`` cannot move an address or enable inside the setup window of a
write. While ``test_mode`` is 1 every reset, the ``spi_cs_n`` clear
included, follows ``rst_n`` directly.

No port accepts a transfer while the logic behind it is in reset: samples
are dropped and not counted, an SPI write is ignored and an SPI read
returns 0, ``out_frame`` is low and the control outputs are low.

3 Units
=======

3.1 Input capture
-----------------

Falling-edge flip-flops capture the 24 sign bits and rising-edge
flip-flops the 24 magnitude bits. On each rising edge the 48-bit word of
the previous period is written into an 8-word FIFO of flip-flops with
Gray pointers. A write that finds the FIFO full drops the word and sets
the overflow flag carried in the next word written, so a run of
consecutive dropped words is marked once.

The read side pops one word per slot. It starts after reset and after a
slip when the synchronized fill reaches four, and a slip occurs when a
slot finds the FIFO empty or a popped word carries the overflow flag. On
an overflow the reader discards one word per cycle until the fill is four.
Each slot without a sample sends a zero sample to the array (``sample_valid``
= 0) and raises ``refill`` for one cycle.

The Walsh sign of each receiver is removed by inverting both sign bits
when ``walsh_flip[k]`` is set. The sequencer presents ``walsh_flip`` for
the sample of slot n during slot n - 1.

The sample word holds receiver k in bits [4k+3:4k] as {I sign, I
magnitude, Q sign, Q magnitude}.

3.2 Sequencer
-------------

The sequencer holds the slot counter, the Walsh counter and its delay
line of 16 slots, the dump and frame counters, the pattern index and the
per-phase dump counts. It copies the settings at every frame boundary
(interface specification, section 3.2). It marks the first slot of each
dump to the array and gives the attributes of each finished dump to the
long accumulator. At the last dump of a frame it latches the frame's
header fields (``frame_info_t``).

Every control output is a register that changes only at a slot boundary
(``ctl_sync``) or a dump boundary (``ctl_noise_on``, ``ctl_noise_high``,
``ctl_load``).

3.3 Correlator array
--------------------

The array has ``NCELL`` = 22 correlator cells and 12 power lanes. In
cycle c of a slot, cell m forms the product x_i conj(x_j) of baseline
b = 3m + c, whose pair (i, j) comes from the constant baseline table,
and adds it into pre-accumulator c of that cell:

- real part I_i I_j + Q_i Q_j, imaginary part Q_i I_j - I_i Q_j, each in
  [-18, 18];
- a visibility pre-accumulator is 14 bits signed (256 x 18 = 4,608);
- a power lane adds I_k^2 + Q_k^2 (2, 10 or 18) into a 13-bit unsigned
  pre-accumulator once per slot.

A refill slot adds zero. In the first slot of a dump every
pre-accumulator is copied into a clock-gated shadow register and
restarts from the new product, so the array never stops. The 144 shadow
words are read through a registered multiplexer tree with two pipeline
stages, in the word order of section 3.4.

3.4 Long accumulator
--------------------

Eight two-port banks hold the bins, bank 4h + p for half h and phase p.
A bin is 144 words: word b (0 to 65) is the real part of baseline b, word
66 + b its imaginary part and word 132 + k the power of receiver k.

A drain starts 4 cycles after the dump ends and issues one word per
cycle. It reads the bin through port A, registers the SRAM output beside
the macro, adds the shadow word (sign-extended for visibilities,
zero-extended for powers) and writes the sum through port B four cycles
after the read. The first accumulated dump of each phase in a frame
writes the shadow word without the add. A settling dump is not drained. A
drain takes 148 cycles of the 768 of a dump. When the last dump of a frame
has been written (drained or not) the halves swap and ``swap`` pulses.

3.5 Gain solver
---------------

The solver starts at ``swap`` on the half just completed, latches the
frame's header fields and runs the steps of section 4. It reads the
banks of its half through the long accumulator, keeps D and the model in
the table SRAM and the gains in registers, and writes the output frame
into the frame buffer once the output port is free. A ``swap`` while it
is busy abandons the solve (overrun). A stop request abandons it too.
Gains change only when a solve completes.

3.6 Output port
---------------

The frame buffer holds one frame. The port sends the 172 words, 8
nibbles each, most significant first, while ``out_frame`` is high. The
``out_clk`` divider runs from ``rst_n`` and is not touched by the soft
reset, which stops the port at the next nibble boundary.

3.7 Host interface
------------------

``spi_slave`` shifts the command and data on ``spi_sclk``. On the 8th
rising edge of a read it toggles the read request with the address held.
On the 40th rising edge of a write it toggles the write request with the
address and data held. The register file synchronizes each toggle with
``sync_2ff``, performs the access, and for a read loads the read-data
holding register, which the SPI side takes into its shift register at the
16th rising edge.

4 Solver arithmetic
===================

The solver is defined by the integer steps below. All shifts are
arithmetic, written x >> n = floor(x / 2^n). sat_n(x) limits x to the
range of an n-bit signed number. A complex number z has parts z.re and
z.im, and conj(z) = (z.re, -z.im). Complex products are exact:
(a.re b.re - a.im b.im, a.re b.im + a.im b.re).

4.1 Inputs
----------

The solver reads the bins of its half. A bin whose count is 0 is read as
zero. V_H(b), V_L(b) and V_S(b) are the noise-high, noise-low and sky
visibilities of baseline b (32-bit parts), P_S(k) the sky powers, and N_S,
N_H, N_L the counts.

4.2 Difference and block exponent
---------------------------------

For every baseline b and part:

  D(b) = N_L V_H(b) - N_H V_L(b)                 (exact, 49 bits)

The block exponent e is the smallest e >= 0 for which every part of
D(b) >> e lies in [-32768, 32767]. The table receives
Dt(b) = D(b) >> e. The solve is skipped (flag SKIP, gains kept, e = 0, the
table's D words not written) when N_H = 0, N_L = 0 or every part of D is
zero.

4.3 Iterations
--------------

The gains g_k are complex with 16-bit parts and 13 fractional bits. They
start from the last completed solve's gains, or from (8192, 0) after a
reset. For the pair (i, j), i != j, let b be the baseline of (min, max),
and

  Dij = Dt(b), Mij = M(b)                when i < j
  Dij = conj(Dt(b)), Mij = conj(M(b))    when i > j

Iterations n = 1 to 16 each compute, for every receiver i, from the gains
g of the previous iteration:

  t_j   = (Dij conj(Mij)).re >> 16, (Dij conj(Mij)).im >> 16
  num_i = sum over j != i of  t_j g_j                        (complex)
  w_j   = (Mij g_j).re >> 16, (Mij g_j).im >> 16
  den_i = sum over j != i of  w_j.re^2 + w_j.im^2

num_i and den_i fit the 40-bit accumulator. If den_i < 2^12, receiver i
keeps its gain (flag KEEP). Otherwise, with s the position of the leading
one of den_i (so 2^s <= den_i < 2^(s+1)):

  d     = floor(den_i x 2^(15 - s))          (16 bits, 2^15 <= d < 2^16)
  r     = floor(2^31 / d)                    (the divider; 2^31 / 0 gives 2^17 - 1)
  gn_i  = sat16((num_i.re x r) >> (s + 6)), sat16((num_i.im x r) >> (s + 6))

On even n the new gain is the mean g_i = (gn_i + g_i) >> 1 per part,
otherwise g_i = gn_i. All receivers are updated together at the end of
the iteration. If after an iteration every part of every g_k lies in
[-63, 63], all gains are reset to (8192, 0) (flag FLOOR).

4.4 Correction
--------------

With the final gains, for every receiver k:

  q_k = g_k.re^2 + g_k.im^2

If q_k < 2^12, h_k = 0 (flag HZERO). Otherwise, with s, d and r formed
from q_k as in section 4.3:

  h_k = sat18((g_k.re x r) >> (s - 8)), sat18((-g_k.im x r) >> (s - 8))

h_k is 1/g_k with 11 fractional bits. For every baseline b = (i, j):

  c  = h_i conj(h_j), c' = c.re >> 11, c.im >> 11
  V' = sat32((V_S(b) c').re >> 11), sat32((V_S(b) c').im >> 11)

4.5 Frame
---------

The frame words are written as given in the interface specification,
section 6.2. A skipped solve still produces a frame, corrected with the
kept gains. The solver cycle count (word 8) runs from ``swap`` to the last
frame word written.

4.6 Budget
----------

The datapath has two 18 x 18 multipliers that form one sum or difference
of two products per cycle (half a complex product), a 40-bit complex
accumulator, and a sequential divider of one quotient bit per cycle. Wide
products are formed from 9-bit partial products over several cycles. A
pair term of an iteration takes 7 cycles, and each receiver's division
runs while the next receiver's terms are summed.

The cycles of one solve are given in the following table, as measured on
the RTL. Word 8 and ``SOLVER`` count from ``swap`` to the last frame word
written (section 4.5). At the pins the solve is counted from the end of
the frame's last dump to the rise of ``out_frame``, which adds the drain
of the last dump and the start of the output port. The unit-test figures
were measured before commit 62e72d7, which gives every iteration end a
second cycle for the registered floor test (16 cycles more in a normal
solve, none in a skipped one).

=========================================  ===========================  =========
Case                                       Measured on                  Cycles
=========================================  ===========================  =========
normal solve, 16 iterations                unit test of the solver      22,057
normal solve, word 8                       testbench run workload       22,073
normal solve, last dump to ``out_frame``   testbench run workload       22,234
skipped solve, word 8                      testbench run workload       2,088
limit                                                                   30,000
=========================================  ===========================  =========

The shortest frame (33 dumps at P = 4, 44 at P = 3) lasts 33,792 cycles,
so a solve ends with a margin of about 11,700 cycles.

5 Memories
==========

The SRAMs are kit macros behind wrappers, listed in the following table.
Every SRAM output goes straight into a register placed beside its pins,
because the two-port macro's slow-corner clock-to-output is 5.32 ns. BIST
inputs are tied off, bit masks tied high and ``A_DLY`` and ``B_DLY`` tied
to 1.

=========================  =================================  =====  ===============
Use                        Macro                              Count  Size (um)
=========================  =================================  =====  ===============
accumulator banks          RM_IHPSG13_2P_256x32_c2_bm_bist    8      702.83 x 136.97
model table, solver state  RM_IHPSG13_1P_256x32_c2_bm_bist    1      416.64 x 118.78
frame buffer               RM_IHPSG13_1P_256x32_c2_bm_bist    1      416.64 x 118.78
=========================  =================================  =====  ===============

Each word is drained once per dump, so no read meets a pending write to
its address. The window reaches a bank only while the chip is idle, when
no drain or solve runs.

6 Pads and floorplan
====================

6.1 Pad ring
------------

Each edge has 16 pad sites between two corner cells. The pads are listed
in the following table in clockwise order: the west edge from south to
north, the north edge from west to east, the east edge from north to
south and the south edge from east to west. The pad instance of a signal
is ``u_pad_<port>`` with bus bits as ``_<bit>`` (``u_pad_rx_data_0``), and
the supply pads are named as listed.

====  ==============  ==============  =================  ================
Site  West (S to N)   North (W to E)  East (N to S)      South (E to W)
====  ==============  ==============  =================  ================
0     u_pad_vdd_w0    rx_data[10]     rx_data[22]        irq
1     u_pad_vss_w0    rx_data[11]     rx_data[23]        spi_miso
2     rx_data[0]      rx_data[12]     u_pad_vdd_e        spi_mosi
3     rx_data[1]      u_pad_vdd_n     ctl_sync           spi_cs_n
4     u_pad_vdd_w1    rx_data[13]     ctl_noise_on       spi_sclk
5     u_pad_vss_w1    rx_data[14]     ctl_noise_high     u_pad_vdd_s0
6     rx_data[2]      rx_data[15]     ctl_load           u_pad_vss_s0
7     rx_data[3]      u_pad_iovdd_n   u_pad_iovdd_e      clk
8     rx_data[4]      u_pad_iovss_n   u_pad_iovss_e      u_pad_vdd_s1
9     u_pad_iovdd_w   rx_data[16]     out_clk            u_pad_vss_s1
10    rx_data[5]      rx_data[17]     out_frame          rx_clk
11    rx_data[6]      rx_data[18]     out_data[3]        u_pad_iovdd_s
12    u_pad_iovss_w   u_pad_vss_n     out_data[2]        u_pad_iovss_s
13    rx_data[7]      rx_data[19]     out_data[1]        rst_n
14    rx_data[8]      rx_data[20]     out_data[0]        test_mode
15    rx_data[9]      rx_data[21]     u_pad_vss_e        scan_en
====  ==============  ==============  =================  ================

The supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``: 6 VDD, 6 VSS, 4 IOVDD and
4 IOVSS. The clock pads stand at the middle of the south edge, below the
spine.

7 Floorplan
===========

The chip is one flat level in a square, core-limited die. The 64 pads
stand in a ring around a square core, the ten SRAMs are placed by script
from the data flow, and the standard cells fill the rest of the core.

7.1 Die and core
----------------

The core is sized for 56% utilization of the synthesized standard-cell
area plus the SRAM area, counted after the synthesis buffers are removed
and before scan replacement. Its side is rounded up to a multiple of
30.24 um, the least common multiple of the site width (0.48 um) and the
row height (3.78 um). The sizes of run r16 are given in the following
table.

============================  ==============  ==================================
Quantity                      Value           Derivation
============================  ==============  ==================================
standard-cell area            767,361 um2     synthesized netlist, no buffers
SRAM area                     869,110 um2     8 x 96,267 + 2 x 49,488
required core area            2,922,270 um2   (767,361 + 869,110) / 0.56
core side                     1,723.68 um     57 x 30.24, from 1,709.46
ring space                    73.3 um         core edge to the pads' inner edge
die side                      2,510 um        core + 2 x (140 + 180 + 70), to 10 um
============================  ==============  ==================================

7.2 Pad ring
------------

Each edge holds 16 pads of 80 x 180 um between two 180 um corner cells.
The pad row starts 140 um inside the die edge, which leaves 70 um for the
bond pad and 70 um for the seal ring. The pad arithmetic per edge is given
in the following table.

============================  ==============================
Quantity                      Value
============================  ==============================
row length between corners    2,510 - 2 x 140 - 2 x 180 = 1,870 um
pad width                     16 x 80 = 1,280 um
I/O filler                    590 um, about 35 um per gap
pad-limited die side          1,280 + 2 x 180 + 2 x 140 = 1,920 um
============================  ==============================

The die is therefore core-limited by 590 um. Pads are placed by instance
name in the order of the pad table (section 6.1), spread evenly along each row, with I/O fillers in every gap, so that
no two supply pads abut. Each pad carries a 70 x 70 um bond pad.

7.3 SRAMs
---------

The SRAM pins are all on the bottom edge. The eight banks stand in two
columns against the west and east core edges and in four rows at the
south of the core. Rows 0 and 1 face one channel and rows 2 and 3 another,
so the lower row of each pair is mirrored (MX) and the upper one is not
(R0). Rows 1 and 2 stand back to back. The placement is given in the
following table.

=================================  ==============  ======  ===================================
Instance                           Position        Orient  Reason
=================================  ==============  ======  ===================================
``u_long_acc.u_bank_0`` to ``3``   west column     MX/R0   half 0, phase 0 to 3 from the south
``u_long_acc.u_bank_4`` to ``7``   east column     MX/R0   half 1, phase 0 to 3 from the south
``u_out_port.u_frame_buffer``      east edge       MX      beside the output pads, pins north
``u_solver.u_table``               north-east      R0      solver corner, pins south
=================================  ==============  ======  ===================================

The margins around the SRAMs are given in the following table.

============================  ==========  ==========================================
Margin                        Value       Reason
============================  ==========  ==========================================
channel, rows 0/1 and 2/3     90 um       bank pins, read registers beside them
gap, rows 1/2                 6.7 um      back to back, no pins, no rows
halo                          10 um       rows are cut this far from every SRAM
frame buffer to bank block    40 um       rows between the blocks
============================  ==========  ==========================================

7.4 Array region
----------------

The correlator array is held in a region north of the bank block, from the
west core edge to 40 um short of the solver SRAMs. Synthesis is flat, so
only register names carry the module path. The group holds the array's
registers and every gate whose loads all lie in the group, which takes in
the adders and leaves shared logic outside. Buffers added by repair join
the group by the same rule before each legalization. The region is sized
for 50% density of the group (280,343 um2 in run r10).

7.5 Bank channels
-----------------

Only Metal5 crosses the banks, from east to west, so a cell placed in a
bank channel reaches the rest of the core only round the end of its bank
row. In run r26 the placer had filled the channels with solver, sequencer
and buffer cells of other nets, and the worst setup paths ran through
them with nets of up to 0.2 pF. Each of the four channels is therefore an
exclusive region, from the pin edge of its lower bank to that of its upper
bank. A cell joins a channel's group when it registers an output of the
channel's banks, or when every load it drives is a pin of those banks or
a member of the group. Registers and buffers shared by banks of different
channels stay outside. Buffers added later join by the same rule before
each legalization and are moved into their channel first.

8 Clocking
==========

8.1 Clocks
----------

The clocks of the functional mode are given in the following table.

===========  ==========  =========================================================
Clock        Period      Definition
===========  ==========  =========================================================
clk          7.5 ns      port clk
rx_clk       22.5 ns     port rx_clk
spi_sclk     100 ns      port spi_sclk
out_clk      30 ns       generated on port out_clk, clk divided by 4
===========  ==========  =========================================================

The output clock is generated on the port, after the pad, so its latency
includes the divider register and the output pad, and the output port's
data counts from the edge that leaves the chip. No clock is defined on the
divider register's output. Every clock has 0.225 ns of setup and 0.05 ns
of hold uncertainty, and cells and nets are derated by 5% early and late.

8.2 Port budgets
----------------

Every input is driven by ``sg13g2_buf_4`` and every output loaded with
10 pF. The budgets, all against the clock pin, are given in the following
table.

========================  ==========  ================  ==========================================
Ports                     Clock       Delay (min/max)   Time left in the chip
========================  ==========  ================  ==========================================
``rx_data``               rx_clk      1.0 / 5.0 ns      6.25 ns, both edges
``out_data, out_frame``   out_clk     0 / 13.5 ns       9.0 ns, launched one clk cycle after the edge
``ctl_*, irq``            clk         0 / -4.5 ns       12.0 ns clock to output
``spi_mosi, spi_cs_n``     spi_sclk    0 / 40 ns         60 ns
``spi_miso``              spi_sclk    0 / 40 ns         10 ns, launched on the falling edge
``rst_n``                 none        7.5 ns bound      asynchronous, no hold check
``test_mode, scan_en``    none        0 by case         held low in operation
========================  ==========  ================  ==========================================

In operation ``test_mode`` is held at 0 by case analysis, which keeps the
scan chain ends off the output pins and the reset bypass out of the
synchronizers. The chip select reaches only the spi_sclk domain.

The output port's boundary registers load only in the clk cycle after the
rising edge of out_clk, so their paths to the pins have a setup multicycle
of 3 core cycles and a hold check one core cycle after the capturing edge.
The assertion ``boundary_stable`` of the output port checks this.

8.3 Crossings
-------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
7.5 ns with no hold check. The crossings are the FIFO Gray pointers both
ways and the FIFO words, the SPI request toggles and their holding
registers, the read-data holding register back to the SPI side and the
soft reset into the rx_clk reset synchronizer. No path is false for setup, and no clock groups are set.

8.4 Scan mode
-------------

In scan mode every clock pin has a 50 ns period, ``test_mode`` is held at
1 by case analysis and ``scan_en`` is left free, so that shift and capture
are both timed. All scan inputs and outputs have 0 / 20 ns (40%) delays.
``rst_n`` keeps its 7.5 ns bound with no hold check, because an
asynchronous input must be bounded by ``set_max_delay`` and no bound may
exceed 7.5 ns. The scan outputs of the rx_clk and
spi_sclk chains (``ctl_noise_high`` and ``ctl_load``) are strobed against
those clocks, so that the crossing bounds of section 8.3 do not hold a
chain end that is also a holding register to 7.5 ns.
Eight chains are stitched after global placement, ordered by location:
six on clk, one on rx_clk and one on spi_sclk. Falling-edge flip-flops
lead their chain, and no chain ends on the first stage of a synchronizer.
Chain k starts at ``rx_data[k]`` and replaces the placeholder tie cell
``u_scan_out_tie_k``.

The tester changes a scan input at the clock edge on the pins, about 3 ns
before that edge reaches the registers, so a rising-edge chain head would
need that much delay for hold. The functional bound on the same path
(7.5 ns from the 5.0 ns input delay) leaves no room for it. Each clk chain
therefore starts at a falling-edge register at the west edge of the core,
nearest its input pad (``u_scan_head_k``), which samples the input half a
shift cycle after it changes. The rx_clk and spi_sclk chains already
start with falling-edge registers. In operation these six registers
capture ``rx_data[5:0]`` and drive only the scan inputs of the chains.
The functional constraints bound the paths from ``rx_data[7:0]`` to the
14 pins that the stitch joins to them (D and SCD of the six registers,
SCD of the other two heads) like a crossing, with no hold check, and find
those pins from each pad through any buffers.

8.5 Clock trees
---------------

Each clock has one tree from the core side of its pad. Leaf clusters hold
at most eight sinks, because of the cells' fanout limit of 8, and a tree
net that still has more loads is split by position behind buffers of its
own. A register more than 200 um from its tree buffer is moved to the
nearest leaf of the same tree. The tree builder treats clock gates, the
inverter of each falling-edge group and SRAM clock pins as sinks of their
own and does not balance them, so the clock stage measures the arrivals
at the slow corner and adds buffers in front of each of them until the
mean arrival below it meets the median of the clock's other registers.

The input pads fall about 0.66 ns slower than they rise at the slow
corner, so a falling-edge register is that much later than a rising-edge
register at the same depth of the tree. Each falling-edge group therefore
has one inverter (``sg13g2_inv_8``), which the clock stage moves up its
tree to the first net that is early enough. The clk scan heads take
their clock from the second level of the tree. The rx_clk and spi_sclk
inverters take it from the pad's own net, beside the root buffer, and
while such an inverter is still late the balance buffers go in front of
the root buffer instead, which delays the rising-edge branch.

Every clock net that drives no register or SRAM clock pin is a trunk net
and carries the rule ``clock_trunk``, given in the following table. The
rule doubles the minimum width and spacing, to hold the trunks' current
density within the electromigration limit over the chip's 15-year life.
Leaf nets keep the default rule.

=============  ==============  ==============
Layer          Width           Spacing
=============  ==============  ==============
Metal1         0.32 um         0.36 um
Metal2 to 5    0.40 um         0.42 um
=============  ==============  ==============

A cell's pin is narrower than the trunk rule, so a trunk wire may narrow
to the default width in the segment that reaches a pin, inside the
boundary of that pin's cell. A narrowed trunk segment anywhere else is an
error.

The detailed router narrows every wire of a trunk net to the default
width within three pitches of each pin's access points, and a Metal2 stub
there often leaves the pin's cell for the next row. This is fixed when the
router is compiled. After the ECO, ``flow/trunk_width.py`` therefore gives
each such stub the rule's width again wherever the rule's spacing is free
around it, or else the 0.24 um that the Metal2 spacing table asks beside a
wire of 0.40 um. A stub that a neighbouring route or a pad cell leaves no
room for stays narrow and is reported.

The targets are at most 0.6 ns of skew and 3.5 ns of insertion delay from
the pad at the slow corner. They are measured on the routed database by
``scripts/clock_tree.tcl``, which also checks that every trunk net
carries the rule and lists every narrowed trunk segment with its cell.

9 Power grid
============

The core ring on the top metals is fed by the 12 core supply pads. The
rails reach the straps through Metal4 and Metal5, because stacked vias
from Metal1 to TopMetal1 collide with the Metal5 stripes and left whole
rows open. The requirement puts the supply on Metal5 and the two top
metals only, so the Metal4 straps of the table below are a miss, listed in
``signoff/pending``. In the power-grid database of run r37 they are 143
shapes (33.2 mm) on VDD and 145 (33.6 mm) on VSS, which
``scripts/check_floorplan.tcl`` counts and holds to upright 1.2 um straps.
A grid without them has not been built. The layers are given in the
following table.

==============  =========  ===========  =========  =========================================
Layer           Direction  Width        Pitch      Use
==============  =========  ===========  =========  =========================================
TopMetal1       ring       10 um        3 um gap   core ring, 6 um from the core
TopMetal2       ring       10 um        5 um gap   core ring, 6 um from the core
TopMetal2       H          7.0 um       75.6 um    straps
TopMetal1       V          7.0 um       75.6 um    straps
Metal5          H          1.6 um       75.6 um    stripes between rails, halved from below the array
Metal5          H          2.0 um       20 um      across the SRAM supply pins
Metal4          V          1.2 um       75.6 um    rails up to Metal5
Metal4          V          1.2 um       pair       0.5 um inside every row end, 0.8 um gap
Metal4          V          1.2 um       19 um      links above the bank block, per net
Metal1          H          0.44 um      3.78 um    rails
==============  =========  ===========  =========  =========================================

The two TopMetal2 sides of the ring stand 5 um apart, because the kit
asks 5 um beside a line wider than 5 um over a run of more than 50 um
(TM2.bR). The kit's KLayout deck misses two wide lines side by side, so
``scripts/wide_space.py`` checks this rule on the final GDS.

The SRAM pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run upright on Metal4,
``VDD!`` below ``VDDARRAY!`` at the same x, so the 20 um Metal5 pitch
crosses both. Signals route on Metal1 to Metal5.

The core grid keeps 10 um from the sides and bottom of each SRAM and 5 um
from its top, so that the first rail above every SRAM meets each Metal4
stripe. A Metal4 pair stands at every row end (the core edges, both sides
of the spine and the rows beside the frame buffer and the solver SRAM),
so that no rail end is fed from one side only.

The rows between the bank block and the array region hold large clock
buffers, and with one Metal4 stripe per net every 75.6 um their rails
carried 1.65 times the derated current limit. The first Metal5 pair of the
array therefore lies just below the region, over these rows. Beside every
Metal4 stripe there a link of the other net stands 0.8 um away, and a VDD
and VSS pair stands midway between stripes, so that each net has a link
about every 19 um. The links run from the top of the bank block to that
Metal5 pair, and links within 3 um of a row-end pair are left out.

The TopMetal2 straps are carried on to the west and east sides of the
ring, where pdngen stops them 2 um short, except where a shape of the other
net lies within 3 um. An extension that would come closer than the
TopMetal2 spacing (2.0 um) to a shape of its own net is widened across the
gap to join it.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) take the free
sites of the array region and of the spine around the dump adder, and
plain fill cells take the rest. ``flow/decap.tcl`` places both after
global routing and repair and before detailed routing, because decap
cells placed after detailed routing broke the Metal1 spacing rule M1.b.
The Liberty gives no capacitance for these cells, so it is taken from the
kit's SPICE models at 1.2 V and 25 C (17.9 fF for ``sg13g2_decap_4`` and
35.5 fF for ``sg13g2_decap_8``). The decap placed on the global-routing
database of run r28, which runs r29 to r31 share and r33 to r35
repeat, is given in the following table.

======  ==============================  ======  ===========
Region  Extent (x by y, um)             Cells   Capacitance
======  ==============================  ======  ===========
array   393.1-1660.2 by 1151.0-1613.1   8,326   256 pF
spine   1106.4-1402.6 by 386.9-1159.1   7,291   232 pF
total                                   15,617  488 pF
======  ==============================  ======  ===========

The final GDS is filled inside the seal ring on every layer from Activ to
TopMetal2. Activ and GatPoly fill is kept 1.6 um from every cell and row.
Metal1 to Metal5 fill also covers the pad ring and the SRAMs, because
their layouts carry no fill blockage. It consists of square tiles on a
lattice from the die's origin, chosen per layer to keep the layer under
52% density, and of pieces 1.0 um to 5.0 um wide in the gaps between
routes. Every metal fill shape is kept 0.42 um from metal and from other
fill.

Every pad carries the core supply buses through the ring, and the grid
joins the core ring to those buses with straps along each pad row. For
the static drop, each core supply pad feeds the strap of its net nearest
to it, where the strap leaves the pad row. ``scripts/power_sources.tcl``
writes these 12 points from the database into
``signoff/erlcorr.power.toml``.

Sign-off's static analysis starts from the power of the workload's peak
window at the typical corner (112.8 mW on the core rails), feeds each
rail at its 6 pad points and judges the drop at 1.0 times that power
against 1.6%, which is 2% at 1.25 times. The drop of run r48 is 9.4 mV
(0.784%) on VDD and 9.1 mV (0.758%) on VSS.

The current density is judged on the IR solver's own network of each
rail, which ``scripts/pg_network.tcl`` writes with ``write_pg_spice``
from the same power per instance and the same feed points. Pad cells
draw their power from the I/O supply and none from the core rails. In
that network each cell has one terminal node, linked at 1 mOhm to every
node inside its supply pin. A cell's pin covers its stretch of the rail,
so these links bridge the rail under every cell and carry the rail
current in place of the Metal1. ``scripts/current_density.py`` removes
the links and draws each cell's current at the nodes of its pin, each
node taking the part of the cell's width nearest to it. It solves the
network with a sparse direct solver (SciPy), multiplies every current by
1.25 and compares it with 60% of the technology LEF's DC limit.

The solver meshes each rail together with the pins of the cells on it,
and some of its resistors run diagonally through the pins' fingers. A
Metal1 rail is therefore judged by the current that crosses it at each
x, summed over the Metal1 resistors within half a row of the rail. A pin
finger is a dead end of its cell and carries at most the cell's own
current, which is judged at the narrowest Metal1 shape of the pin. Other
wires are judged resistor by resistor at the width of the shape that
holds them, and vias by the current per cut of each via array. The worst
of each kind in run r48 is given in the following table, as a ratio to
the derated limit.

====  ============================================  ===========================================
Rail  Item                                          Worst, at 1.25 times the peak
====  ============================================  ===========================================
VDD   Metal1 rail, 0.44 um                          0.408, 0.108 mA at (1677.8, 1455.3)
VDD   other wire, Metal5 1.60 um                    0.674, 1.294 mA at (384.4, 965.0)
VDD   via, Via4 of 6 cuts                           0.285, 0.069 mA per cut at (2115.1, 1947.8)
VDD   pin finger, 0.26 um, ``clkbuf_1_1_2_clk_in``  0.657, 0.103 mA at (1424.3, 1146.0)
VSS   Metal1 rail, 0.44 um                          0.391, 0.103 mA at (808.9, 1625.4)
VSS   other wire, Metal5 1.60 um                    0.494, 0.948 mA at (389.9, 961.2)
VSS   via, Via4 of 6 cuts                           0.223, 0.054 mA per cut at (1262.5, 734.4)
VSS   pin finger, 0.26 um, ``clkbuf_1_1_2_clk_in``  0.657, 0.103 mA at (1424.3, 1148.6)
====  ============================================  ===========================================

Every item is within the aim of 0.9, so the grid is built as before.
Without the bridges the rails carry their own current, and the drop in
the script's network is 14.3 mV (1.19%) on VDD and 14.0 mV (1.17%) on
VSS. The script prints it beside sign-off's figure and does not judge it.

10 Flow
=======

Each stage reads the database of the one before and writes its own. A
stage is redone when the content of one of its inputs changes. The stages
are given in the following table.

=====================  ==========================  ==================================================
Database               Script                      Work
=====================  ==========================  ==================================================
``1_synth.v``          ORFS synthesis              flat, ABC area script, pads kept, no pad as buffer
``2_floorplan.odb``    ``flow/floorplan.tcl``      synthesis buffers out, die, pad ring, SRAMs, rows,
                                                   array region
``3_scan.odb``         ``flow/scan.tcl``           scan flip-flops, before the grid
``4_pdn.odb``          ``flow/pdn.tcl``            ring, straps, rails, SRAM grid
``5_1_place_global``   ``flow/place.tcl``          tie cells, reset and enable trees, bank channel
                                                   regions, global placement
``5_2_scan_stitch``    ``flow/stitch.tcl``         eight chains by location
``5_3_place_detail``   ``flow/detail.tcl``         legalization
``6_repair.odb``       ``flow/repair.tcl``         buffers at the single-port SRAM outputs,
                                                   electrical and setup repair
``7_1_cts.odb``        ``flow/cts.tcl``            clock trees, inverters moved up the trees,
                                                   balance of gates, inverted branches and SRAM
                                                   clock pins, trunk rule, setup and hold repair
                                                   on propagated clocks
``7_2_scan_hold.odb``  ``flow/scan_hold.tcl``      hold repair with the scan-mode constraints and
                                                   a margin on rx_data into the rx_clk registers
``8_1_global_route``   ``flow/global_route.tcl``   tracks, global routing, repair, hold repair with
                                                   the global routes' hold gaps, setup repair again,
                                                   antenna diodes, decap and fill cells
                                                   (``flow/decap.tcl``)
``8_2_detail_route``   ``flow/detail_route.tcl``   detailed routing, antenna check
``9_eco.odb``          ``flow/eco.tcl``            extracted timing, a driver copy beside far clock
                                                   sinks, constant nets split, last repair,
                                                   incremental routing of the changed nets and of
                                                   every clock trunk, scan-mode hold report
``9_1_eco_scan``       ``flow/eco_scan.tcl``       the same ECO with the scan-mode constraints,
                                                   the nets from the rx_data pads to the chain
                                                   heads held
``9_2_clock_fanout``   ``flow/clock_fanout.tcl``   far-sink clock copies merged where their net
                                                   exceeds a fanout of 8, every clock trunk
                                                   routed again
``9_3_trunk_width``    ``flow/trunk_width.py``     trunk stubs outside their pins' cells widened
                                                   to the rule where the spacing is free
``final.odb``          ``flow/final.tcl``          final database, DEF and netlist
``final.gds``          ``flow/finish_gds.py``      stream, seal ring and fill
=====================  ==========================  ==================================================

Every stage loads the slow, typical and fast corners with the platform's
standard-cell Liberty, which synthesis and sign-off read too. The
parasitic estimates use per-um values taken from the extraction of run
r24 (``runs/r24_paths.rst``). Global placement is driven by wirelength.
Its timing mode runs once no pre-placement buffer trees are in the
netlist, but together with the routability mode it doubled the overflow
of global routing (run r25).
The routing tracks of Metal1 to Metal5 are laid on the cells' pin grid
(0.48 um across, 0.42 um up) before global routing. Every legalization
searches up to 1,000 um across and 600 um up for a site, because the
default window is shorter than a bank row. The bank channel regions end
before antenna repair, whose diodes are legalized inside the command.
Placement estimates read the hold of the registers behind the clock
gates up to 0.28 ns better than extraction, and the global routes within
0.09 ns (run r41). The global-routing stage therefore gives each register
whose hold reads worse on the global routes than on the estimates the
difference as extra hold uncertainty at its clock pin, for its hold
repair alone, and repairs setup once more on the new routes after it.
The ECO stage repairs hold only at registers with an endpoint under
0.05 ns, to 0.10 ns. Its scan pass leaves the nets from the rx_data[7:0]
pads to the chain heads alone, because in operation a head's scan input
must arrive within 2.5 ns of the pin's input delay.
In the ECO stage, nets that exceed the fanout limit of 8 only through
antenna diodes are held out of the electrical repair, because sign-off
does not count diodes as fanout and buffers on such nets cost 0.4 ns of
setup in run r28.

11 Results
==========

The figures below come from run r48 (``runs/r48.rst``), the layout of
release 1.4, built and signed off at 563f31c from an empty build folder.
The main figures are given in the following table. Every miss is listed
in ``signoff/pending`` and in the run record.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
sign-off verdict                   SIGNOFF PASS, 29 checks
cell area, fill left out           1,180,984 um2 beside 869,110 um2 of SRAMs
utilization, fill left out         0.690
setup WNS, func, slow corner       +0.102 ns
hold, func, every corner           met, +0.054 ns at fast
hold, scan, fast corner            met, +0.054 ns
slew, capacitance, fanout          met at every corner
clk skew and insertion delay       0.556 ns and 3.060 ns
narrow trunk stubs outside cells   96 (1,687 inside the pins' cells)
static drop, VDD and VSS           0.784% and 0.758%
current density, Metal1 rail       0.408 of 60% of the LEF limit
current density, wire, via         0.674 and 0.285 of it
current density, pin finger        0.657 of it
DRC, LVS, routing opens            0, clean, 0
antenna                            0 nets over
=================================  ==========================================

.. figure:: routed.png

   Routed chip of run r48, without the top-metal straps.
