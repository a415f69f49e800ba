.. ==========================================================================
.. r40.rst -- hold repair on placement estimates, not finished
.. ==========================================================================

r40: global routing passes, run not finished
============================================

r40 continued r37's build folder on commit 5dd0288 from 14:14, with
``make signoff THREADS=10``. r37, a clean clone of fbd6c90 with an empty
build folder, had built every stage up to the scan-hold database, and
the inputs of those stages are the same in 5dd0288. Every stage file up
to ``6_repair.odb`` had the same sha256 in r36 and r37.

1 Global routing
----------------

The stage ran in 8 minutes and ended with no overflow on either global
route:

.. code-block:: text

   GRT before repair wns -0.367 tns -7.284 hold -0.043
   [INFO RSZ-0046] Found 153 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 137 hold buffers.
   ARRAY group 16945 cells, 2 joined
   CHANNEL groups 3031 cells, 27 joined, 3 others moved out
   max displacement           80.1 u
   wns_ns       -0.020
   tns_ns       -0.020
   hold_ns      -0.061

Against r38 (``runs/r38.rst``), the hold repair inserted 137 delay cells
instead of the 510 that joined the array group alone, 27 of them joined
the bank channels, and the setup slack at the stage's end was -0.020 ns
instead of -5.272 ns.

2 Detailed routing
------------------

Two stray detailed-routing sessions of r37's folder (r38's) ran beside
this one until 15:22, so its first pass took 33 minutes. The router
reached 0 violations at 16:00 (40,403 after the first pass, 11,526,
10,638, then 4 and 0), found 108 antenna nets, reached 0 violations
again after their repair and then found 21 antenna nets.

3 Not finished
--------------

The run was still in the second antenna round of detailed routing at
16:45, with too little time left for the ECO stage, the GDS, sign-off
and the views, and it was stopped there. The ECO, sign-off, the project's checks,
the views and the comparisons that the hand-off change needs (one net's
capacitance in the delivered SPEF against sign-off's) and the clock skew
on the platform's Liberty were not run on this layout.
