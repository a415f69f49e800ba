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

The first diagnosis blamed the rx_data bound in ``constraints/func.sdc``,
which in this commit left the rx_clk chain's head to the input delays,
and commit fbd6c90 bounds that head again. Run r37 of fbd6c90 stopped at
the same place with the same figures, so that diagnosis was wrong. The
three delay cells sit on scan paths between registers of the bank
channel ``channel_east_a`` (``runs/r37.rst``).

3 Not checked
-------------

The stages after global routing, sign-off and the views did not run.
