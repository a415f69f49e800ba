.. ==========================================================================
.. r26.rst -- r25's fixes with wirelength placement
.. ==========================================================================

r26: r25's fixes with wirelength placement
==========================================

r26 runs the flow of e21419f from synthesis: every fix of r25, with
global placement driven by wirelength again (7d800ca), because the
timing- and routability-driven placement doubled r25's global-route
overflow. The figures of its stages so far are given in the following
table.

=====================================  ==========  ==========
Figure                                 r25         r26
=====================================  ==========  ==========
WNS after repair, slow (ns)            +0.067      -0.657
TNS after repair (ns)                  0           -3.238
cells after repair                     47,972      48,507
utilization after repair               0.616       0.637
WNS after the clock tree, slow (ns)    -0.086      -0.253
hold after the clock tree, fast (ns)   +0.047      +0.047
scan-mode hold buffers                 206         158
=====================================  ==========  ==========

The estimates now carry r24's extracted per-um values, so these slacks
read about 1 ns more pessimistic than r24's did at the same stages. The
worst paths after the tree end in the solver's carry-save stage:

.. code-block:: text

   -0.253 u_solver.u_dot.two0_q[5]$_DFF_PN0_ u_solver.u_dot.partial_sum[23]$_DFF_PN0_
   -0.203 u_solver.u_dot.x0_q[10]$_DFF_PN0_ u_solver.u_dot.partial_sum[22]$_DFF_PN0_
   -0.178 u_solver.u_dot.one0_q[7]$_DFF_PN0_ u_solver.u_dot.partial_sum[20]$_DFF_PN0_

Global routing on 12 threads was still running when this record was
written.
