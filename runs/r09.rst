.. ==========================================================================
.. r09.rst -- scan inputs need a bound
.. ==========================================================================

r09: scan inputs need a bound
=============================

The RTL changed between r08 and r09 (the solver's dot product and scaling
were restructured), and the flow rebuilt from synthesis. Repair ended at
49,907 cells, 971,747 um2, utilization 0.642, with the worst clk path in
``solver_scale``:

.. code-block:: text

   -2.698 u_solver.state[5] -> u_solver.u_scale.result[9]        27 cells
   -2.327 u_solver.u_dot.x1_q[2] -> u_solver.u_dot.high_sum[25]  38 cells

The early sign-off failed on the false path of r07 from the scan inputs to
the scan data pins:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail crossings/func: rx_clk to clk: no bound on the paths to
           u_array.gen_cell[10].u_cell.shadow_real[11]$_DFF_PN0_/SCD ...

Sign-off sees these paths as crossings that need a bound. They now get the
7.5 ns crossing bound with no hold check, and each clk chain starts at the
flip-flop nearest its scan input pad, so that the bound can be met after
the 5 ns input delay of ``rx_data``.
