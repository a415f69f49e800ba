.. ==========================================================================
.. r15.rst -- repair after legalization
.. ==========================================================================

r15: repair after legalization
==============================

r15 repeats only the repair stage of r14 (commit b7698ca, same RTL), with
``repair_design`` and sizing-only ``repair_timing`` run again on the legal
placement.

=====================================  =============  =============
Figure                                 r14            r15
=====================================  =============  =============
WNS, slow corner (ns)                  -0.385         -0.378
TNS (ns)                               -2.08          -1.72
standard cells                         51,425         51,424
utilization after repair               0.645          0.645
hold, fast corner, ideal clocks (ns)   -0.129         -0.129
=====================================  =============  =============

The gain is 7 ps. The worst path still has the two long nets of r14
(0.089 pF and 0.107 pF, each taking over 1 ns behind a small gate):
neither breaks the Liberty slew limit, so ``repair_design`` leaves them,
and sizing alone found no larger cell that helped. The last repair pass
may now buffer (r16).

.. code-block:: text

   RSZ-0094 Found 22 endpoints with setup violations.
   RSZ-0062 Unable to repair all setup violations.
