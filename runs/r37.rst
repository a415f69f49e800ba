.. ==========================================================================
.. r37.rst -- same stop in global routing, cause in the bank channels
.. ==========================================================================

r37: the same stop, traced to a bank channel
============================================

A clean clone of fbd6c90 with an empty build folder ran ``make signoff
THREADS=10`` from 12:11. Against r36 the commit changed only the rx_data
bound of ``constraints/func.sdc``, which again reaches the head of the
rx_clk chain. Every stage file up to ``6_repair.odb`` has r36's sha256;
the clock-tree and scan-hold databases differ. The global-routing stage
stopped at 12:50 with r36's figures and r36's three cells:

.. code-block:: text

   GRT before repair wns -0.367 tns -7.284 hold -0.043
   [INFO RSZ-0046] Found 851 endpoints with hold violations.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [ERROR DPL-0036] Detailed placement failed.

1 Diagnosis
-----------

The stop comes inside ``repair_timing -hold``, which legalizes its own
delay cells with the default search of 500 sites and 100 rows, not in the
stage's own ``detailed_placement``, which uses 1,000 um by 600 um. A copy
of the stage on r37's scan-hold database caught the error and printed the
three cells:

.. code-block:: text

   hold13640 (1748.640, 597.240) group none
     A: _01227_ -> u_long_acc.bank_rdata[177]/SCD, u_long_acc.write_addr[16]/Q (channel_east_a)
   hold13641 (1765.440, 604.800) group none
     A: _01231_ -> u_long_acc.write_addr[16]/SCD, u_long_acc.write_addr[20]/Q (channel_east_a)
   hold13647 (1729.440, 601.020) group none
     A: _01230_ -> u_long_acc.write_addr[22]/SCD, u_long_acc.write_addr[19]/Q (channel_east_a)

Each is a second delay cell on a scan path between two registers of
``channel_east_a`` (x 1412.6 to 2115.5 um, y 530.1 to 619.9 um), whose
first delay cell the earlier stages had already placed in the group. A
cell that joins no group may not stay in the channel, and the nearest
site outside it lies beyond the repair's search. The same copy then
legalized the cells with the stage's wider window without an error.

2 Fix
-----

Commit 41c2645 releases the channel groups before the hold repair, where
they had been released after it, before the antenna repair. The delay
cells then stay beside the registers that they serve. The placement and
setup repair before it keep the channels.

3 Continued as r38
------------------

The stage inputs up to the scan-hold database are the same in 41c2645 as
in fbd6c90, so r37's build folder was continued from there as r38
(``runs/r38.rst``).
