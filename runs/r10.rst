.. ==========================================================================
.. r10.rst -- placed design with bounded scan inputs
.. ==========================================================================

r10: placed design with bounded scan inputs
===========================================

The scan inputs carry the crossing bound and each clk chain starts beside
its scan input pad. The early sign-off of the repaired database passed,
and so did the floorplan check:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   SIGNOFF PARTIAL erlcorr (not signed off): 4 passed
   utilization 0.642 (cells 971776 um2, SRAMs 869110 um2)
   scan flip-flops 8754
   check_floorplan: passed

The figures at the slow corner with ideal clocks are given in the
following table, beside r08 (an earlier RTL).

=====================  =========  =========
Figure                 r08        r10
=====================  =========  =========
WNS, all groups        -35.042    -34.704
WNS, clk group         -0.485     -2.698
TNS                    -37.577    -165.452
hold (fast)            -0.160     -0.159
cells                  50,327     49,908
cell area (um2)        977,733    971,776
=====================  =========  =========

The worst clk paths are in the gain solver:

==============================  ====================================  ==========  =====
Start                           End                                   Slack (ns)  Cells
==============================  ====================================  ==========  =====
``u_solver.state[5]``           ``u_solver.u_scale.result[9]``        -2.698      27
``u_solver.state[5]``           ``u_solver.u_scale.result[1]``        -2.347      26
``u_solver.u_dot.x1_q[2]``      ``u_solver.u_dot.high_sum[25]``       -2.327      38
==============================  ====================================  ==========  =====

``solver_scale`` decodes the state, shifts by s + 6 and saturates in one
cycle, so the shift amount should be registered. In ``solver_dot`` the
upper partial product and its sum still share a cycle.

The electrical report showed the scan enable net unbuffered, 8,754 loads
at a slew of 269 ns. The functional mode holds ``scan_en`` at 0, and
``repair_design`` leaves a constant net alone. The repair stage now frees
``scan_en`` while it builds the tree.

The repair with the freed scan enable (r11) built the tree. It ended at
51,473 cells, 983,167 um2 and utilization 0.646, with WNS, TNS and hold
unchanged (-34.704, -165.505 and -0.159 ns) and 50 slew or capacitance
violations left in its electrical report.
