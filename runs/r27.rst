.. ==========================================================================
.. r27.rst -- release 1.0 from a clean checkout
.. ==========================================================================

r27: release 1.0 from a clean checkout
======================================

r27 is the release run. A clean clone of main at 43b415a with an empty
build folder ran one ``make signoff THREADS=12`` and then ``make views``.
During the repair stage the clone was brought to 24db8f6, which changes
only the scan-mode ``rst_n`` bound in ``constraints/scan.sdc`` (back to
7.5 ns) and documents. Only the scan hold stage and sign-off read that
file, and both ran after the update. Two earlier attempts at 48c0478 and
70e6356 stopped in legalization (DPL-0036, see ``flow/views.tcl``) and a
third was stopped when CI's early sign-off failed on scan bounds above
7.5 ns (43b415a, 24db8f6).

Against r26 the run carries the bank channel regions, the one-hot solver
selects with a binary state, the ECO stage that routes every clock trunk
afresh, the grid links above the bank block, the scan outputs of the
rx_clk and spi_sclk chains timed against their own clocks, and a 0.10 ns
hold margin in the ECO stage.

1 Stages
--------

The stage figures are given in the following table. Slacks are at the
slow corner with the flow's estimates until the ECO stage, which reads
its own extraction.

=====================================  ==========  ==========
Figure                                 r26         r27
=====================================  ==========  ==========
synthesized cells                      37,117      37,255
WNS after repair (ns)                  -0.657      -1.757
TNS after repair (ns)                  -3.238      -889.9
WNS after the clock tree (ns)          -0.253      -0.547
TNS after the clock tree (ns)          -0.659      -135.3
hold buffers, tree and scan hold       2,421       1,847
global-route rounds to no overflow     6           5
WNS at global route before repair      -2.184      -0.703
WNS at global route after repair       -2.516      -0.515
TNS at global route after repair       -8.342      -126.4
diodes at global route                 404         340
decap, array and spine (pF)            441.3       399.0
=====================================  ==========  ==========

The worst path improved as in the channel trial on r26
(``runs/r26_trials.rst``), and the bulk of the negative slack again lies
on the solver's gain registers, whose shift enables fan out to about 800
registers from a compare on ``stored_value``. At the repair stage the
worst path ran from ``u_solver.stored_value[1]`` through the compare and
a chain of enable gates, with single gates driving 0.14 and 0.17 pF, to
``u_solver.gain_c[173]``.
