.. ==========================================================================
.. r04.rst -- first legal placement and repair
.. ==========================================================================

r04: first legal placement and repair
=====================================

Global placement without timing drive, scan stitching and legalization
passed on the netlist of 47,614 instances (8,739 scan flip-flops, eight
chains of 95 to 1,361). The legalizer crashed once in its padding check
next to the array region (signal 11 in ``PlacementDRC::checkPadding``), so
the placement padding was dropped.

The floorplan check failed on the legal placement:

.. code-block:: text

   utilization 0.637 (cells 956802 um2, SRAMs 869110 um2)
   scan flip-flops 8739
   FAIL 14860 supply pins are unconnected, e.g. gain7430/VDD gain7430/VSS

Every buffer and tie cell added after the power grid had no supply
connection. The placement and repair stages now end with
``global_connect``.

Repair started from WNS -35.5 ns, all of it on the chip select into the
clk-domain synchronizer, whose bound counted the port's 40 ns spi_sclk
input delay. The bound now counts from a clk-referenced arrival of 0 at the
pin, and the spi_sclk-referenced arrival is not timed into the
synchronizer. The next worst paths at ideal clocks before repair were:

=========================================================  ==========  ====================================
Endpoint                                                   Slack (ns)  Cause
=========================================================  ==========  ====================================
``out_data[2]``                                            -14.40      scan chain end through the test
                                                                       multiplexer, timed in operation
``u_solver.u_dot.product0[34]/D``                          -6.62       multiplier in one cycle
``u_spi.shift[10]/RESET_B``                                -1.69       chip select release, before repair
=========================================================  ==========  ====================================

The functional mode now holds ``test_mode`` at 0 by case analysis, which
removes the chain ends from the output pins. The stage stopped with an
error after legalization whose message was lost in the buffered log. Every
stage now writes its output straight to its log and prints the tail when it
fails.
