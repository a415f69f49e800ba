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

Global routing converged after 6 rounds of overflow removal (r25: not
after 558), with no antenna violation left after diodes and jumpers:

.. code-block:: text

   GRT before repair wns -2.184 tns -74.817 hold 0.008
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 324 hold buffers.
   DECAP array   7620 cells    234.6 pF  (393.1 1151.0) to (1660.2 1613.7) um
   DECAP spine   6441 cells    206.7 pF  (1106.4 473.8) to (1402.6 1121.3) um
   wns_ns       -2.516
   tns_ns       -8.342
   hold_ns      0.072

Repair took TNS from -74.8 to -8.3 ns. The worst path, from
``u_long_acc.swap`` to ``u_solver.info[69]``, ends in an ``a22oi_1`` and an
``inv_1`` that each drive about 0.2 pF with 2.1 and 2.4 ns of delay, a
placement of the gate far from its register that repair did not mend.
The solver's carry-save stage follows at -0.844 ns. Detailed routing
started on 12 threads; its outcome is not yet recorded here.
