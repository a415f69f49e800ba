.. ==========================================================================
.. r45.rst -- clock-copy stage and sign-off on r44's scan-pass database
.. ==========================================================================

r45: open trunks after the clock-copy stage
===========================================

r45 continues r44 from its scan-pass database (``9_1_eco_scan.odb``) on
a clone of 5505c77, whose flow files are those of ed99a1d. The stage
files up to ``9_1_eco_scan.odb`` are r44's, and those up to
``9_eco.odb`` r43's. ``make signoff THREADS=10 SIGNOFF_FLAGS=--record``
ran the clock-copy stage, the final database, the GDS and sign-off.

1 First pass
------------

The clock-copy stage printed the lines of r44:

.. code-block:: text

   CLOCK drivers without loads removed 1, nets given the trunk rule 1
   CLOCK copies merged 8, nets rerouted 4

Its detailed routing ended at 0 violations, and three antenna rounds
followed on 5, 2 and 0 nets. The final stage widened 240 of 302 trunk
tapers outside the pins' cells and left 62. Sign-off then read:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 343 of 54170 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.21875 ns (at least 0), rx_data[7] to u_spi.spi_miso$_DFF_NN0_/SCD
   FAIL  routing      4 of 11 items passed
           fail opens: 343 of 54214 signal nets open: clock_balance_net_39411476 (clock_far_21/A on Metal1 ...
           fail rules/Min_Area/Metal3: 341 ...
           fail rules/Min_Area/Metal4: 286 ...
   OPEN  crossings    12 of 13 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rx_data[10] (asynchronous) to u_capture.sign_capture[10] (rx_clk)

Scan-mode hold, hold at every corner, the electrical limits, antennas
and IR drop passed. Sign-off was stopped after these lines, before DRC,
LVS and the mutants had ended, so the first pass has no verdict line.

2 Causes and fixes
------------------

Every open net is a clock net with the trunk rule. The stage removed the
wires of the four nets that it changed and left the other trunks routed.
The router reads a trunk's tapers at its pins as breaks of the trunk
rule, rips parts of such a trunk up, and, having no guides for it, leaves
it open. The ECO has rerouted every net with a non-default rule since
r26 for this reason. With b933b6a the clock-copy stage does the same
(1,204 nets).

The setup miss is a path of the scan pass. It put a delay cell on
``rx_data[7]``'s pad net for the scan-mode hold of the capture
registers:

.. code-block:: text

   5.0000    5.0000 v input external delay
   0.2463    5.2463 v rx_data[7] (in)
   0.8105    6.0568 v u_pad_rx_data_7.u_cell/p2c (sg13g2_IOPadIn)
   0.8413    6.8981 v hold14470/X (sg13g2_dlygate4sd3_1)
   0.2185    7.1167 v wire11008/X (sg13g2_buf_16)
   0.1776    7.2942 v u_spi.spi_miso$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)
            -0.4245    7.0755   library setup time
                      -0.2187   slack (VIOLATED)

The same net carries the scan input to the head of the spi_sclk chain,
which operation bounds at 7.5 ns from the pin's 5.0 ns input delay. With
ec07fb1 the scan pass holds every net from the rx_data[7:0] pads to a
chain head, so that its hold repair delays only the capture branches.
Both fixes were laid out in r46 (``runs/r46.rst``) from r43's ECO
database. The clock-copy fix alone was also run here on r44's scan-pass
database (section 3).

3 Second pass
-------------

The clone was brought to b933b6a and the clock-copy stage ran again on
the same scan-pass database with 5 threads. It rerouted 1,204 nets, and
its detailed routing ended at 0 violations after 3,472, 137, 35, 4, 4
and 0. One antenna round on one net followed, and the next check found
none. The final stage widened 303 of 399 trunk tapers and left 96. The
GDS was not written. Sign-off's parasitics, routing and slack checks
were run alone (``--only parasitics,routing,slack -j 4``) on the final
database:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 448 s
   FAIL  slack        38 of 39 items passed, 449 s
           fail setup/func/slow_1p08V_125C: -0.22573 ns (at least 0), rx_data[7] to u_spi.spi_miso$_DFF_NN0_/SCD
   PASS  routing      6 of 6 items passed, 635 s
   figures: wire_length_um=4.7117e+06 period_ns=7.5 setup_slack_ns=-0.22573 hold_slack_ns=0.052437

Every net is routed and annotated, and the one timing miss is the scan
pass's, which this database still holds. The other checks were not run
on it.

4 Figures
---------

The following table gives the figures of r45's two passes.

=======================  ===================  ===================
Figure                   First pass           Second pass
=======================  ===================  ===================
nets rerouted by stage   4                    1,204
open nets                343                  0
setup WNS, func, slow    -0.219 ns            -0.226 ns
hold, worst              met                  +0.052 ns
trunk tapers left        62                   96
=======================  ===================  ===================
