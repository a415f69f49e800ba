.. ==========================================================================
.. r36.rst -- ALIGN mend and narrowed constraints, stopped in global routing
.. ==========================================================================

r36: stopped in global routing
==============================

r36 was the first whole run of the changes that follow release 1.1: the
frame flag ALIGN recorded over the whole frame, the rx_data crossing
entry held to func mode and the six clk scan input registers, the
rx_data bound narrowed, the clock-tree script on the platform's
Liberty, the floorplan check on the supply layers and the hand-off views
from sign-off's parasitics. A clean clone of f968c99 with an empty build
folder ran ``make signoff THREADS=10``. It stopped at 11:44, 47 minutes
in, in the global-routing stage.

1 Failure
---------

The hold repair after global routing could not legalize three of its
delay cells:

.. code-block:: text

   GRT before repair wns -0.367 tns -7.284 hold -0.043
   [INFO RSZ-0046] Found 851 endpoints with hold violations.
   [INFO DPL-0035]  hold13647
   [INFO DPL-0035]  hold13640
   [INFO DPL-0035]  hold13641
   [ERROR DPL-0036] Detailed placement failed.

2 Diagnosis
-----------

The only change to the inputs of the placement stages was the rx_data
bound in ``constraints/func.sdc``. It had named every SCD pin, and in
this commit it named the six ``u_scan_head`` registers' D and SCD pins
and the SCD pin of the spi_sclk chain's head. The head of the rx_clk
chain, whose SCD pin the stitch joins to ``rx_data[6]``, was left to the
input delays, so its path gained a hold check. On the scan-hold database
of this run that path already held three delay cells (``hold11738``,
``hold13340``, ``hold13528``) between the pad and
``u_capture.sign_capture[10]``, and the repair after global routing
added more. The three cells that failed were not traced to their net,
since the stage wrote no database.

3 Fix
-----

Commit fbd6c90 bounds the paths from ``rx_data[7:0]`` to the 14 pins
that the stitch joins to them, the rx_clk chain's head included, so
that they are timed as in r35. The constraints find those pins from
each pad through the buffers and delay cells that the flow may add,
since the stitch picks the rx_clk and spi_sclk heads by placement. On
this run's scan-hold database the search returns the 14 pins, among
them ``u_capture.sign_capture[10]$_DFF_NN0_/SCD`` behind its delay
cells, and the early checks pass on a placed database of the same
netlist (sdc 24 of 24, constrained 19 of 19). Run r37 repeats the whole
run on that commit.

4 Not checked
-------------

The stages after global routing, sign-off and the views did not run.
