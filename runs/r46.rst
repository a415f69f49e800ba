.. ==========================================================================
.. r46.rst -- release 1.2 layout from r43's ECO database
.. ==========================================================================

r46: scan pass with the pad nets held, and release 1.2
======================================================

r46 runs ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clone of
ec07fb1 with r43's stage files up to the ECO database (``9_eco.odb``).
The stage files up to ``7_2_scan_hold.odb`` have the sha256 of clean
runs r37 and r41 (``runs/r43.rst``), and the global-routing, detailed
routing and ECO stages ran in r43 from b2cedc3, whose files for those
stages are those of ec07fb1. The scan pass of the ECO, the clock-copy
stage, the final database, the GDS and sign-off ran here.

1 Scan pass and clock-copy stage
--------------------------------

The scan pass held the nine nets from the rx_data[7:0] pads to the
chain heads (one pad drives its head through a buffer), and its hold
repair put its three delay cells on branches of their own. The delay
cell that r45 had on ``rx_data[7]``'s pad net now drives only the
capture branch behind the earlier delay cell ``hold13354``.

.. code-block:: text

   ECO before wns 0.627 tns 0.000 hold -0.057 hold_slow 0.202 slew 2 cap 0 fanout 106 cells 65767
   ECO registers under 0.05 ns of hold 25
   ECO scan input nets held 9
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO after wns 0.626 tns 0.000 hold 0.053 hold_slow 0.212 slew 0 cap 0 fanout 109 cells 65794
   ECO scan hold fast 0.053 slow 0.212

These figures are read with the scan constraints. The pass's detailed
routing ended at 0 violations after 3,932, 182, 85, 9, 6, 6 and 0, and
one antenna round on 4 nets followed. It ran from 09:12 to 09:53.

The clock-copy stage merged 8 copies, removed one driver, gave one net
the trunk rule and rerouted 1,204 nets, every trunk among them. Its
detailed routing ended at 0 violations after 3,497, 130, 31, 5, 5 and 0,
and one antenna round on one net followed (09:56 to 10:32). The final
stage widened 304 of 400 trunk tapers outside the pins' cells and left
96.

2 Sign-off
----------

{{SIGNOFF}}
