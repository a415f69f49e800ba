.. ==========================================================================
.. physical.rst -- floorplan, clocking, power grid and margins
.. ==========================================================================

===================================
ERLCORR physical design
===================================

1 Floorplan
===========

The chip is one flat level in a square, core-limited die. The 64 pads
stand in a ring around a square core, the ten SRAMs are placed by script
from the data flow, and the standard cells fill the rest of the core.

1.1 Die and core
----------------

The core is sized for 56% utilization of the synthesized standard-cell
area plus the SRAM area, counted after the synthesis buffers are removed
and before scan replacement. Its side is rounded up to a multiple of
30.24 um, the least common multiple of the site width (0.48 um) and the
row height (3.78 um). The sizes of run r10 are given in the following
table.

============================  ==============  ==================================
Quantity                      Value           Derivation
============================  ==============  ==================================
standard-cell area            730,262 um2     synthesized netlist, no buffers
SRAM area                     869,110 um2     8 x 96,267 + 2 x 49,488
required core area            2,855,988 um2   (730,262 + 869,110) / 0.56
core side                     1,693.44 um     56 x 30.24, from 1,689.97
ring space                    73.3 um         core edge to the pads' inner edge
die side                      2,480 um        core + 2 x (140 + 180 + 70), to 10 um
============================  ==============  ==================================

1.2 Pad ring
------------

Each edge holds 16 pads of 80 x 180 um between two 180 um corner cells.
The pad row starts 140 um inside the die edge, which leaves 70 um for the
bond pad and 70 um for the seal ring. The pad arithmetic per edge is given
in the following table.

============================  ==============================
Quantity                      Value
============================  ==============================
row length between corners    2,480 - 2 x 140 - 2 x 180 = 1,840 um
pad width                     16 x 80 = 1,280 um
I/O filler                    560 um, about 35 um per gap
pad-limited die side          1,280 + 2 x 180 + 2 x 140 = 1,920 um
============================  ==============================

The die is therefore core-limited by 560 um. Pads are placed by instance
name in the order of the pad table of the design specification (section
6.1), spread evenly along each row, with I/O fillers in every gap, so that
no two supply pads abut. Each pad carries a 70 x 70 um bond pad.

1.3 SRAMs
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

1.4 Array region
----------------

The correlator array is held in a region north of the bank block, from the
west core edge to 40 um short of the solver SRAMs. Synthesis is flat, so
only register names carry the module path. The group holds the array's
registers and every gate whose loads all lie in the group, which takes in
the adders and leaves shared logic outside. Buffers added by repair join
the group by the same rule before each legalization. The region is sized
for 50% density of the group (280,343 um2 in run r10).

2 Clocking
==========

2.1 Clocks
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

2.2 Port budgets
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
``spi_mosi, spi_cs_n``    spi_sclk    0 / 40 ns         60 ns
``spi_miso``              spi_sclk    0 / 40 ns         10 ns, launched on the falling edge
``rst_n, scan_en``        none        7.5 ns bound      asynchronous, no hold check
``test_mode``             none        0 by case         held low in operation
========================  ==========  ================  ==========================================

In operation ``test_mode`` is held at 0 by case analysis, which keeps the
scan chain ends off the output pins and the reset bypass out of the
synchronizers. The chip select's bound into the clk domain counts from the
port, so its 40 ns SPI input delay is part of that path.

The output port's boundary registers load only in the clk cycle after the
rising edge of out_clk, so their paths to the pins have a setup multicycle
of 3 core cycles and a hold check one core cycle after the capturing edge.
The assertion ``boundary_stable`` of the output port checks this.

2.3 Crossings
-------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
7.5 ns with no hold check. The crossings are the FIFO Gray pointers both
ways and the FIFO words, the SPI request toggles and their holding
registers, the read-data holding register back to the SPI side, the chip
select into the clk domain and the soft reset into the rx_clk reset
synchronizer. No path is false for setup, and no clock groups are set.

2.4 Scan mode
-------------

In scan mode every clock pin has a 50 ns period, ``test_mode`` is held at
1 by case analysis and ``scan_en`` is left free, so that shift and capture
are both timed. All scan inputs and outputs have 0 / 20 ns (40%) delays.
Eight chains are stitched after global placement, ordered by location:
six on clk, one on rx_clk and one on spi_sclk. Falling-edge flip-flops
lead their chain, and no chain ends on the first stage of a synchronizer.
Chain k starts at ``rx_data[k]`` and replaces the placeholder tie cell
``u_scan_out_tie_k``.

3 Power grid
============

The core ring on the top metals is fed by the 12 core supply pads. The
rails reach the straps through Metal4 and Metal5, because stacked vias
from Metal1 to TopMetal1 collide with the Metal5 stripes. The layers are
given in the following table.

==============  =========  ===========  =========  =========================================
Layer           Direction  Width        Pitch      Use
==============  =========  ===========  =========  =========================================
TopMetal1/2     ring       10 um        3 um gap   core ring, 6 um from the core
TopMetal2       H          5.0 um       75.6 um    straps
TopMetal1       V          5.0 um       75.6 um    straps
Metal5          H          1.6 um       75.6 um    stripes between rails, halved over the array
Metal5          H          2.0 um       20 um      across the SRAM supply pins
Metal4          V          1.2 um       75.6 um    rails up to Metal5
Metal1          H          0.44 um      3.78 um    rails
==============  =========  ===========  =========  =========================================

The SRAM pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run upright on Metal4,
``VDD!`` below ``VDDARRAY!`` at the same x, so the 20 um Metal5 pitch
crosses both. Signals route on Metal1 to Metal5.

4 Flow
======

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
``5_1_place_global``   ``flow/place.tcl``          tie cells, reset and enable trees, global placement
``5_2_scan_stitch``    ``flow/stitch.tcl``         eight chains by location
``5_3_place_detail``   ``flow/detail.tcl``         legalization
``6_repair.odb``       ``flow/repair.tcl``         electrical and setup repair at the slow corner
=====================  ==========================  ==================================================

Repair loads the slow and fast corners. Global placement is driven by
wirelength only, because the timing-driven mode aborts on this design.

5 Placement results
===================

The results of run r10 after repair, at the slow corner with ideal clocks,
5% derates and 0.225 ns of setup uncertainty, are given in the following
table.

=========================  =============
Figure                     Value
=========================  =============
standard cells             49,908
cell area                  971,776 um2
utilization                0.642
scan flip-flops            8,754
WNS, clk group             -2.698 ns
WNS, chip-select bound     -34.704 ns
TNS                        -165.452 ns
hold, fast corner          -0.159 ns
=========================  =============

The clk misses lie in the gain solver's scaling and dot product. The
chip-select bound counts the port's 40 ns SPI input delay, as described in
section 2.2.

.. figure:: placed.png

   Placed design of run r10.
