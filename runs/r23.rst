.. ==========================================================================
.. r23.rst -- routed chip and whole sign-off
.. ==========================================================================

r23: routed chip and whole sign-off
===================================

r23 is the make flow of commit 4d75e2a from the clock tree onward (RTL of
c5cf299, measured clock balance, SRAM hold uncertainty at global route,
antenna diodes in the routing session), then the ECO and final stages of
44e4842 and the GDS stage with seal ring and fill. The whole sign-off ran
with the configuration and constraints of 8711dc4 (crossings, scan
insertion, spi_miso against its falling edge in scan mode, extra DRC rules
left out).

Detailed routing took 90 minutes on 8 threads, three antenna rounds
included (157, 24 and 1 diodes), and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO before wns -0.974 tns -18.774 hold 0.091 hold_slow 0.207
   ECO no change needed, setup misses left: wns -0.974 ns

A first sign-off run on this database failed the routing check with
8,220 Metal2, 1,153 Metal3 and 315 Metal4 minimum-area markers: the ECO
stage had written the database after its extraction, which drops the
router's patches. It now passes the routed database on as a file copy,
and the second run's routing check passed.

=============  ======  ================================================================
Check          Result  Figure or first item
=============  ======  ================================================================
placement      pass    3 of 3, 58,572 cells, utilisation 70.3%
routing        pass    6 of 6
antenna        pass    1 of 1
grid, macros   pass    11 of 11 each
crossings      pass    14 of 14
equiv          pass    6 of 6, with scan_en and test_mode held at 0
bench          pass    17 of 17
gatesim        pass    24 of 24
coverage       pass    3 of 3
power          pass    119.7 mW in the peak window (clock tree 48.3 mW)
sdc            pass    24 of 24
constrained    pass    19 of 19
exceptions     pass    3 of 3
corners        pass    12 of 12
slack          fail    setup func slow -1.430 ns (77 endpoints); scan setup -0.074 ns;
                       scan hold -0.155 ns at fast on rx_data[20]
electrical     fail    127 slew, 48 capacitance, 4 fanout pins at slow
clocks         fail    rx_clk port skew 0.685 ns (0.675); clock-pin slew 257 ps at typical
ir             fail    VDD 1.712% (1.6%), VSS within
=============  ======  ================================================================

The project's checks on the same database and netlist:

===============================  ======  ==================================================
Script                           Result  Figure
===============================  ======  ==================================================
scripts/check_floorplan.tcl      pass    utilization 0.703, pads, SRAMs, scan, layers
scripts/bonding_list.tcl         pass    64 bond pads, 16 per edge
scripts/power_sources.tcl        pass    6 VDD and 6 VSS feed points, equal to the committed
scripts/reset_x.py               pass    12 outputs known over 10 us after reset
scripts/clock_tree.tcl           fail    clk skew 1.158 ns, insertion 3.562 ns, 848 trunk
                                         nets with 0.20 um Metal2 segments at pin access
scripts/current_density.py       fail    13 VDD wires over 60% of the limit at 1.25 times
                                         the peak, worst 1.29; vias within (0.48)
===============================  ======  ==================================================

The worst setup path starts at the solver's iteration counter and ends at
an operand register of the dot-product unit. The clk skew and insertion
figures are set by the six falling-edge scan input registers at the west
pads (3.56 ns); the other registers lie between 2.40 and about 3.0 ns.
The same run without the ECO's patch loss also passed lvs (24 of 24),
rtl (6 of 6), mutants (28 of 30 and 17 of 20) and goals, and failed drc
only on metal density: M2.j (global Metal2 below 35%), M2Fil.h in 9
windows and M3Fil.h in 3; the bond pads' Pad.fR markers were noted and
not counted. Repeated with ``signoff/pending`` in place and the recorded
figures of ``runs/signoff.csv``, the whole run ended:

.. code-block:: text

   SIGNOFF OPEN erlcorr (not signed off): 25 passed; open: ir, drc, slack, clocks, electrical
