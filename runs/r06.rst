.. ==========================================================================
.. r06.rst -- first repaired placement
.. ==========================================================================

r06: first repaired placement
=============================

The flow ran from synthesis to repair: 51,731 standard cells, 983,009 um2
of cells, utilization 0.646 of the core, 8,739 scan flip-flops in eight
chains. The figures at the slow corner with ideal clocks were:

.. code-block:: text

   wns_ns       -34.952
   tns_ns       -395.977
   hold_ns      -0.166

The worst path is the chip-select bound of r05. Below it, the clk group
showed two kinds of misses, given in the following table.

===========================================  =========================================  ==========  =====
Start                                        End                                        Slack (ns)  Cells
===========================================  =========================================  ==========  =====
``rx_data[0]``                               ``u_solver.gain_kept[180]`` (chain head)   -4.128      1
``rx_data[2]``                               ``u_array...shadow_imag[13]`` (chain head) -3.800      0
``u_solver.pending_receiver[2]``             ``u_solver.small_all``                     -2.500      38
``u_solver.u_dot.y0_q[3]``                   ``u_solver.u_dot.product0[26]``            -1.854      47
``u_solver.pending_receiver[2]``             ``u_solver.b_tail[15]``                    -1.723      39
``u_solver.state[7]``                        ``u_solver.u_scale.result[8]``             -1.518      31
``u_solver.u_dot.x1_q[5]``                   ``u_solver.u_dot.product1[34]``            -1.486      49
===========================================  =========================================  ==========  =====

The first kind are the scan inputs on ``rx_data[7:0]`` into the chain
heads, timed in operation as rx_clk to clk paths because ``scan_en`` was
left free. The functional mode now holds ``scan_en`` at 0 by case analysis,
beside ``test_mode``, and only ``rst_n`` keeps an asynchronous bound.
Scan-mode timing covers shift and capture.

The second kind are in the gain solver and need RTL changes, since repair
cannot take 1.5 to 2.5 ns out of paths of 31 to 49 cells:

- ``solver_dot``: each 18 x 18 product (``x0_q * y0_q`` into
  ``product0``, likewise ``product1``) is formed in one cycle. Split it over
  two cycles, for example by registering the partial products.
- ``gain_solver``: ``pending_receiver`` selects ``gain_old`` (a 12-way
  gain multiplexer with ``b_tail``), the mean and the floor test
  ``store_small`` feed ``small_all``, ``b_tail`` and ``gain_b`` in the same
  cycle. Register the selected gain before the mean and the test.
- ``solver_scale``: the state decode drives the shift by s + 6 and the
  saturation into ``result`` in one cycle. Register the shift amount.

Hold at the fast corner is -0.166 ns with ideal clocks and is left to the
repair after the clock tree.
