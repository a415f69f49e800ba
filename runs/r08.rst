.. ==========================================================================
.. r08.rst -- rebuffer chains removed
.. ==========================================================================

r08: rebuffer chains removed
============================

The repair stage removed 784 chained rebuffer cells and repaired again by
sizing only. The result at the slow corner, ideal clocks:

=====================  =========  =========
Figure                 r07        r08
=====================  =========  =========
WNS, all groups        -34.959    -35.042
WNS, clk group         -3.767     -0.485
TNS                    -95.006    -37.577
hold (fast)            -0.166     -0.160
cells                  50,748     50,327
cell area (um2)        978,292    977,733
=====================  =========  =========

The all-group WNS is the chip-select bound of r05. The worst clk paths
were in the solver's operand selection and dot product:

.. code-block:: text

   -0.485 u_solver.receiver[1] -> u_solver.u_dot.y0_q[12]        24 cells
   -0.222 u_solver.u_dot.subtract_p -> u_solver.u_dot.sum[36]    40 cells
   -0.187 u_solver.u_dot.x1_q[2] -> u_solver.u_dot.low1[24]      36 cells

The early sign-off of this database was started while a rebuild replaced
it, so its verdict belongs to r09.
