.. ==========================================================================
.. r13.rst -- placement after the chip select and scale fixes
.. ==========================================================================

r13: placement after the chip select and scale fixes
====================================================

r13 runs every stage through repair on commit 97e504e, eight threads for
synthesis and six for the OpenROAD stages. Since r11 the SPI side arms its
own requests, so the chip select no longer crosses into the clk domain,
synthesis builds wrapped arithmetic operators (r12), and the scale unit of
the solver registers its settings a cycle ahead.

=====================================  =============  =============
Figure                                 r11            r13
=====================================  =============  =============
WNS, all paths (ns)                    -34.70         -1.98
worst core-clock slack (ns)            -2.70          -1.98
TNS (ns)                               -165.5         -45.0
violating endpoints listed             many           21
standard cells                         51,473         50,815
cell area (um2)                        983,167        1,041,611
utilization after repair               0.646          0.643
hold, fast corner, ideal clocks (ns)   -0.159         -0.185
=====================================  =============  =============

Every remaining setup miss ends on the partial sums of the solver's
multiplier (``u_solver.u_dot.low_sum`` and ``high_sum``), where two
18 x 9 products are formed and added in one cycle:

.. code-block:: text

   -1.982 u_solver.u_dot.x0_q[11] -> u_solver.u_dot.low_sum[28]
   -1.694 u_solver.u_dot.x0_q[11] -> u_solver.u_dot.low_sum[19]
   -1.406 u_solver.u_dot.y1_q[7]  -> u_solver.u_dot.low_sum[15]

The hold misses lie on SRAM data inputs before the clock tree and are left
to hold repair after it. The twelve output pads exceed their 1.2 ns slew
limit at the 10 pF board load (3.75 ns), which the sign-off configuration
now lists under ``[[timing.macro_pin]]``. Not run on this database: the
early sign-off and the floorplan check (both passed in the CI run of
commit 18777fe on the legal placement).
