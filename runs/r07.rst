.. ==========================================================================
.. r07.rst -- scan enable held in operation, rebuffer chains
.. ==========================================================================

r07: scan enable held in operation, rebuffer chains
===================================================

With ``scan_en`` held at 0 in the functional mode, the early sign-off of
the legal placement passed with the project's configuration:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   SIGNOFF PARTIAL erlcorr (not signed off): 4 passed

Repair ended at 50,748 cells (978,292 um2, utilization 0.644). The scan
inputs still reached the chain heads (``rx_data[0]`` to
``u_solver.gain_c[178]``, -3.77 ns), because a scan flip-flop keeps its
setup check on SCD whatever SCE is. The functional mode now declares the
paths from ``rx_data`` to the scan data inputs false, with that reason. They
are timed in scan mode.

The worst solver path had grown a chain of 47 ``rebuffer`` cells on a side
branch, about 6 ns of the path:

.. code-block:: text

   -2.038 u_solver.u_dot.tag[5] -> u_solver.den[1]      59 cells, 49 buffers
   -1.363 u_solver.u_dot.x0_q[0] -> u_solver.u_dot.product0[35]  55 cells, 17 buffers

The repair stage now removes every rebuffer cell driven by another one and
repairs again by sizing only. TNS fell from -396 ns in r06 to -95 ns, of
which -35 ns is the chip-select bound.
