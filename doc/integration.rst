.. ==========================================================================
.. integration.rst -- ERLCORR package and board integration
.. ==========================================================================

=====================================
ERLCORR integration notes
=====================================

1 Design
========

ERLCORR is the correlator and calibration chip of a 12-receiver L-band
radiometer. It takes 2-bit I and Q samples of every receiver on 24
double-data-rate inputs, forms and accumulates the cross products and
powers, solves once per frame for the receivers' gains and sends each
corrected frame on a 4-bit source-synchronous port. It drives the Walsh
sync and noise controls of the receivers and is configured over SPI.

The die is 2,510 x 2,510 um in IHP SG13G2 and carries 64 pads, 44 for
signals and 20 for supplies, each with a 70 x 70 um bond pad. The core
runs at 1.2 V and the pad ring at 3.3 V. The figures in this document
come from run r48, the layout of release 1.4, unless another run is
named. The register map, the
sample format and the output frame are given in the interface
specification.

2 Pinout and bonding
====================

2.1 Pad positions
-----------------

Each edge has 16 pad sites between two corner cells. Sites are numbered
clockwise from the south-west corner: the west edge from south to north,
the north edge from west to east, the east edge from north to south and
the south edge from east to west. The bond pads stand on a pitch of
114 um, and the centre of site 0 lies 394 um from the corner at which its
edge starts. Every bond-pad centre lies 105 um inside the die edge. With
the origin at the south-west corner of the die, the centre of site s is
placed as given in the following table (run r48).

======  ====================  ====================
Edge    x (um)                y (um)
======  ====================  ====================
West    105                   394 + 114 s
North   394 + 114 s           2,405
East    2,405                 2,104 - 114 s
South   2,104 - 114 s         105
======  ====================  ====================

The bonding list (``bonding_list.csv``, section 8) gives every pad with
its edge, site, instance, signal or rail, pad cell and bond-pad centre. It
is generated from the final database and checked against the pad table of
the design specification each time it is written, so it is the list that
a package drawing is made from.

2.2 Pinout
----------

The signal or rail at each site is given in the following table.

====  ============  ============  ==============  ============
Site  West          North         East            South
====  ============  ============  ==============  ============
0     VDD           rx_data[10]   rx_data[22]     irq
1     VSS           rx_data[11]   rx_data[23]     spi_miso
2     rx_data[0]    rx_data[12]   VDD             spi_mosi
3     rx_data[1]    VDD           ctl_sync        spi_cs_n
4     VDD           rx_data[13]   ctl_noise_on    spi_sclk
5     VSS           rx_data[14]   ctl_noise_high  VDD
6     rx_data[2]    rx_data[15]   ctl_load        VSS
7     rx_data[3]    IOVDD         IOVDD           clk
8     rx_data[4]    IOVSS         IOVSS           VDD
9     IOVDD         rx_data[16]   out_clk         VSS
10    rx_data[5]    rx_data[17]   out_frame       rx_clk
11    rx_data[6]    rx_data[18]   out_data[3]     IOVDD
12    IOVSS         VSS           out_data[2]     IOVSS
13    rx_data[7]    rx_data[19]   out_data[1]     rst_n
14    rx_data[8]    rx_data[20]   out_data[0]     test_mode
15    rx_data[9]    rx_data[21]   VSS             scan_en
====  ============  ============  ==============  ============

Every input is an ``sg13g2_IOPadIn`` and every output an
``sg13g2_IOPadOut16mA``. The clock pads stand at the middle of the south
edge. The pads of one rail are joined on the die by the supply buses of
the pad ring, and VDD and VSS also by the core ring. The static-drop
analysis feeds the core at all 12 VDD and VSS pads, so every supply pad
must be bonded.

3 Supplies
==========

3.1 Rails and pads
------------------

The rails are given in the following table. The voltage range is the
span of the kit corners that the chip was timed at, from the slow corner
at 125 C to the fast corner at -40 C.

=======  ========  ==============  =====  ===========================================
Rail     Nominal   Range           Pads   Sites
=======  ========  ==============  =====  ===========================================
VDD      1.2 V     1.08 to 1.32 V  6      W0, W4, N3, E2, S5, S8
VSS      0 V                       6      W1, W5, N12, E15, S6, S9
IOVDD    3.3 V     3.0 to 3.6 V    4      W9, N7, E7, S11
IOVSS    0 V                       4      W12, N8, E8, S12
=======  ========  ==============  =====  ===========================================

The core carries 488 pF of decap cells in the array and around the dump
adder (design specification, section 9). The package and the board must
supply the rest of the decoupling of VDD close to the six VDD pads.

3.2 Power
---------

The power was computed at the typical corner (1.2 V and 3.3 V, 25 C) with
the extracted parasitics of the routed chip and the activity of a
gate-level simulation of the reference workload, four frames of the
calibration sequence with all receivers active. The peak window is the
3 us of that workload in which correlated noise is high, the solver runs
and a drain of the accumulator is in progress. The results are
given in the following table (run r48).

==================  ============  ============  ==========================
Rail                Peak window   Workload      Current at the peak
                                  average
==================  ============  ============  ==========================
VDD                 112.8 mW      106.3 mW      94.0 mA, 15.7 mA per pad
IOVDD               4.2 mW        4.4 mW        1.3 mA
Chip                117.0 mW      110.7 mW
==================  ============  ============  ==========================

The IOVDD figures are estimates. The pads' Liberty models hold the core
side and the pad side of each pad together, so the whole pad power is
counted on IOVDD, which overstates IOVDD and understates VDD by at most
4.2 mW. The SRAM power (2.1 mW at the peak) also rests on the macros'
abstract models. Leakage is 0.03 mW at the typical corner and 0.07 mW at
the slow corner (1.08 V, 125 C). The clock trees take 49.0 mW of the
peak.

3.3 Static drop and current density
------------------------------------

The static drop at the peak window's power is 9.4 mV (0.784%) on VDD and
9.1 mV (0.758%) on VSS in sign-off's analysis of run r48, fed at the six
pads of each rail. At 1.25 times that power every supply wire and via
stays within 0.674 of 60% of the technology LEF's DC limit. The worst is
a Metal5 stripe of VDD beside the west pads, and the worst Metal1 rail
reaches 0.408 on VDD. ``reports/current_density.rpt`` names the worst
rail, wire, via and pin finger of each rail. In the network of that
report the rails carry the current under each cell, and its drop is
14.3 mV (1.19%) on VDD and 14.0 mV (1.17%) on VSS.

4 Power-up and reset
====================

No order between VDD and IOVDD has been verified. ``rst_n`` must be held
low while the supplies ramp and until ``clk`` and ``rx_clk`` run, and then
for the minimum length given below. A four-state simulation of the final
netlist shows all 12 outputs known after the reset (run r48). The resets
and their timing at the pins are given in the following table.

====================  ==========  =========================================================
Reset                 Minimum     Condition
====================  ==========  =========================================================
``rst_n`` low         400 ns      ``clk`` and ``rx_clk`` running; rises while ``spi_sclk`` is
                                  low, at least 50 ns before its next rising edge
``spi_cs_n`` high     100 ns      between transactions
soft reset            135 ns      started by ``CTRL.SRST``, timed by the chip (6 slots)
====================  ==========  =========================================================

A transaction with a clock edge of ``spi_sclk`` before the rise of
``rst_n`` has no effect, and a read returns 0. A transaction whose first
clock follows the rise is taken. After the reset ``STATUS.IDLE`` is 1,
every control output is low and the chip waits for ``CTRL.RUN``. The soft
reset keeps the registers and the SRAM contents, so the host can reload a
running configuration without a chip reset.

5 Clocks
========

The clocks at the pins are given in the following table. Every clock
is constrained with 0.225 ns of setup and 0.05 ns of hold uncertainty,
which must cover the board's jitter.

============  =========  ===========  ===========================================
Pin           Direction  Frequency    Requirement
============  =========  ===========  ===========================================
``clk``       in         133.33 MHz   core clock, period 7.5 ns
``rx_clk``    in         44.44 MHz    frequency locked to ``clk`` / 3, any phase;
                                      both edges capture data
``spi_sclk``  in         10 MHz max   runs only during SPI transactions
``out_clk``   out        33.33 MHz    ``clk`` / 4, two ``clk`` cycles high and two low
============  =========  ===========  ===========================================

The delay from the ``clk`` pin to the registers is at most 3.060 ns at
the slow corner (run r48). It is inside every output budget below, so a board
needs no clock alignment beyond these budgets.

6 Port timing
=============

6.1 Board conditions
--------------------

Every input was timed as driven by a buffer of the strength of
``sg13g2_buf_4``, and every output as loaded with 10 pF on the board.
The 10 pF lies above the output pad's Liberty limit of 2.1 pF and inside
its delay tables (up to 15 pF), so the output timing holds for loads up
to 10 pF and was not checked above.

6.2 Budgets at the pins
-----------------------

The budgets at the pins are given in the following table. An input
delay is the time after the reference edge at which the board may change
the input (minimum) and by which it must be valid (maximum). An output
delay is the receiver's hold (minimum) and setup (maximum) requirement
against its capturing edge.

==========================  ============================  ================  =============================================
Ports                       Reference edge                Delay (min/max)   Meaning
==========================  ============================  ================  =============================================
``rx_data[23:0]``           ``rx_clk``, both edges        1.0 / 5.0 ns      valid from 5.0 ns after the launching edge
                                                                            until 1.0 ns after the next edge
``out_data[3:0]``,          ``out_clk`` rising, at the    0 / 13.5 ns       change in the ``clk`` cycle after a rising edge
``out_frame``               pin                                             of ``out_clk``, sampled on the next rising edge
``ctl_*``, ``irq``          ``clk`` rising                0 / -4.5 ns       valid within 12.0 ns of the ``clk`` edge
``spi_mosi``, ``spi_cs_n``  ``spi_sclk`` rising           0 / 40 ns         valid 60 ns before the sampling edge
``spi_miso``                ``spi_sclk`` rising           0 / 40 ns         launched on the falling edge, valid within
                                                                            10 ns of it
``rst_n``                   none                          7.5 ns bound      asynchronous, section 4
``test_mode``, ``scan_en``  none                          held low          0 in operation
==========================  ============================  ================  =============================================

Every budget of this table is met at the slow, typical and fast corners
in run r48, on sign-off's parasitics (``reports/port_margins.rpt``). The
smallest setup margin at a port is 0.576 ns (``rx_data[7]`` at the slow
corner) and the smallest hold margin 0.256 ns
(``spi_mosi`` at the fast corner). ``out_clk`` carries a clock and has no
data path of its own.

6.3 Receiver samples
--------------------

Each receiver sends I on ``rx_data[2k]`` and Q on ``rx_data[2k+1]``. The
sign bit is driven after the rising edge of ``rx_clk`` and the magnitude
bit after the falling edge, and the chip captures the sign on the falling
edge and the magnitude on the next rising edge. The samples pass an
8-word FIFO, so the phase of ``rx_clk`` against ``clk`` is free, but its
frequency must stay locked to ``clk`` / 3. A slot without a sample is a
slip, and so is each run of samples dropped at a full FIFO. The chip
counts and flags each slip (``STATUS.SLIP``).

6.4 Output port
---------------

``out_clk`` and the data leave through identical pads on the east edge,
and ``out_clk`` is constrained at its pin, so the receiver sees the data
of each nibble change in the ``clk`` cycle after a rising edge of
``out_clk`` and hold until one ``clk`` cycle after the next rising edge.
A frame is 1,376 nibbles while ``out_frame`` is high, most significant
nibble of each word first, and ``out_data`` is 0 between frames.

7 SPI and scan test
===================

7.1 SPI
-------

The SPI port is a mode 0 slave (data sampled on the rising edge of
``spi_sclk``, changed on the falling edge), most significant bit first,
at up to 10 MHz. A write has 40 clocks (a command byte with bit 7 clear,
then 32 data bits) and takes effect within 10 ``clk`` cycles of the last
rising edge. A read has 48 clocks (a command byte with bit 7 set, a dummy
byte and 32 data bits on ``spi_miso``). ``spi_cs_n`` must be low for at
least 50 ns before the first rising edge and after the last falling edge
of ``spi_sclk``, and high for at least 100 ns between transactions.
``spi_miso`` is driven low outside the data bits of a read, so it must not
be shared with another device's output. ``irq`` is high while an enabled
status bit is set.

7.2 Scan test
-------------

``test_mode`` = 1 selects scan test. Every reset then follows ``rst_n``
directly, the scan chain ends replace the functional outputs and
``scan_en`` = 1 shifts the chains. Eight chains are stitched, six on
``clk``, one on ``rx_clk`` and one on ``spi_sclk``. The chains are given
in the following table (run r48).

=====  ============  ===================  ============  ======
Chain  Scan input    Scan output          Clock         Length
=====  ============  ===================  ============  ======
0      rx_data[0]    out_data[0]          clk           1,403
1      rx_data[1]    out_data[1]          clk           1,403
2      rx_data[2]    out_data[2]          clk           1,403
3      rx_data[3]    out_data[3]          clk           1,403
4      rx_data[4]    out_frame            clk           1,403
5      rx_data[5]    ctl_noise_on         clk           1,400
6      rx_data[6]    ctl_noise_high       rx_clk        483
7      rx_data[7]    ctl_load             spi_sclk      97
=====  ============  ===================  ============  ======

Every clock pin is pulsed at 20 MHz (50 ns) in shift and capture, so a
full load of the longest chain takes 1,403 cycles (70.15 us). Scan inputs
and outputs are timed with 20 ns (40% of the cycle) external delays,
which means the tester changes the inputs at most 20 ns after the rising
clock edge and strobes the outputs at least 20 ns before the next one.
``ctl_noise_high`` and ``ctl_load`` are strobed against ``rx_clk`` and
``spi_sclk``, the clocks of their chains, and the other outputs against
``clk``. ``rst_n`` must change only between clock pulses and reach its registers
within 7.5 ns, as in operation.

The tester changes a scan input at the clock edge on the pins, about
3 ns before that edge reaches the registers. Each chain therefore starts
at a falling-edge register beside its input pad, which samples the input
half a shift cycle after it changes: the six ``clk`` chains at
``u_scan_head_0`` to ``u_scan_head_5``, and the ``rx_clk`` and
``spi_sclk`` chains at their first capture registers, which already use
the falling edge. A flush through all eight chains on the final netlist
returned every bit (run r48).

8 Hand-off views
================

The views that are delivered with the chip are given in the following
table. Each is written from the final database of the run it belongs
to. The SPEF of each corner is the one that sign-off extracted and timed
that corner with, and each Liberty model is written from it in a session
of its own.

=================================  ===========================================================
View                               Content
=================================  ===========================================================
``erlcorr.gds``                    layout with pads, bond pads, seal ring and metal fill
``erlcorr.lef``                    outline, bond pads as pins on TopMetal2, obstructions
``erlcorr_{slow,typ,fast}.lib``    timing model of the chip at each corner
``erlcorr.v``                      netlist without fill, decap, tap and antenna cells
``erlcorr_physical.v``             netlist with every cell and supply connection
``erlcorr_{slow,typ,fast}.spef``   sign-off's extracted parasitics at each corner
``erlcorr_func.sdc``               functional constraints resolved to the netlist
``erlcorr_scan.sdc``               scan-test constraints resolved to the netlist
``bonding_list.csv``               edge, site, instance, signal, pad cell and bond-pad centre
``reports/power.rpt``              power by rail and unit, peak window and workload
``reports/VDD.log``, ``VSS.log``   static drop of each core rail, with the voltage and
                                   current of every node and segment in CSV files
``reports/current_density.rpt``    worst Metal1 rail, wire, via and pin finger of each
                                   core rail against the LEF limits
``reports/port_margins.rpt``       worst setup and hold slack at each timed port and corner
=================================  ===========================================================

9 Known limitations
===================

Release 1.4 (run r48) passes every check of the sign-off command
(``SIGNOFF PASS erlcorr: 29 passed; not applicable: lock, frozen, levels, faults, record``). It is not signed off as a
whole, because the targets below are missed in the project's own checks
of that run.

- On 96 Metal2 stubs the clock trunks' double-width rule narrows to the
  default width beyond the pins' cells.
- The supply grid has Metal4 straps (143 shapes, 33.2 mm, on VDD and
  145, 33.6 mm, on VSS), where the requirement allows the supply only on
  Metal5 and the two top metals.
- The IOVDD power and the SRAM and pad shares of the power are
  estimates (section 3.2).

Release 1.1 (run r35) can mark a frame valid after a slip when
``WALSH`` is written inside the frame, and its SPEF and Liberty views
come from one nominal extraction for every corner. Release 1.2 mends
both (interface specification, section 6.2, and section 8 above).
Release 1.3 has the layout of release 1.2, and release 1.4 differs from
it only in the core ring's TopMetal2 sides, which stand 5 um apart to
meet the kit's rule TM2.bR.
