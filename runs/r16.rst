.. ==========================================================================
.. r16.rst -- placed timing within the trial target
.. ==========================================================================

r16: placed timing within the trial target
==========================================

r16 repeats only the repair stage (commit 2abbba8, RTL as d1dca5b). The
last repair pass after legalization may now insert buffers, which it did
on the long nets of the worst paths of r15.

=====================================  =============  =============
Figure                                 r15            r16
=====================================  =============  =============
WNS, slow corner (ns)                  -0.378         -0.292
TNS (ns)                               -1.72          -1.15
violating endpoints listed             22             8
standard cells                         51,424         51,476
cell area (um2)                        1,046,851      1,047,317
utilization after repair               0.645          0.645
hold, fast corner, ideal clocks (ns)   -0.129         -0.129
=====================================  =============  =============

The setup slack is within 5% of the 7.5 ns period (-0.375 ns), at the slow
corner with scan flip-flops, clock gates, 5% derates and 225 ps of
uncertainty, on ideal clocks and estimated wire parasitics. All eight
remaining misses end on one partial product of the solver's multiplier:

.. code-block:: text

   -0.292 u_solver.u_dot.x0_q[1] -> u_solver.u_dot.product_high0[19]
   -0.253 u_solver.u_dot.x0_q[1] -> u_solver.u_dot.product_high0[23]

On this database the early sign-off passed with no failing item
(``SIGNOFF PARTIAL``: constrained 19 of 19, exceptions 3 of 3, sdc 24 of
24) and the floorplan check passed (utilization 0.645). Still open: the
hold misses on SRAM data inputs, which wait for the clock tree, and the
output pads' slew at the board load (40 lines in the electrical report,
the pads and the nets that the 10 pF load slows). Not run: the clock
tree, routing and a full sign-off.
