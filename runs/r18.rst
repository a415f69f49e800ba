.. ==========================================================================
.. r18.rst -- first global route: overflow and the scan input bound
.. ==========================================================================

r18: first global route, overflow and the scan input bound
==========================================================

r18 routes the r17 database globally. With layer reductions of 0.80, 0.65
and 0.50 on Metal1 to Metal3 the router did not clear its overflow in 50
rounds, and then began to take the trunk rule off clock nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_clk_in

The same database with 0.50, 0.30 and 0.30 routed with no overflow at 19%
of the capacity (5.9 m of wire), so the overflow was local, and those
reductions are now the stage's.

On the routed estimates the worst setup slack was -3.08 ns, on the scan
inputs. The scan-mode hold repair had put three delay cells on each path
from ``rx_data[5:0]`` to its chain head, and the functional constraints
bound the same paths to 7.5 ns from the 5.0 ns input delay:

.. code-block:: text

   5.246 v rx_data[0] (in)
   6.175 v u_pad_rx_data_0.u_cell/p2c (sg13g2_IOPadIn)
   6.926 v hold14221/X (sg13g2_dlygate4sd3_1)
   8.170 v hold14217/X (sg13g2_dlygate4sd3_1)
  10.034 v hold14222/X (sg13g2_dlygate4sd3_1)
  -3.083   slack (VIOLATED)

In scan shift the tester changes these inputs at the clock edge on the
pins, and a rising-edge chain head sees that change about 3 ns of tree
later, inside its hold window. No delay meets both bounds. The fix is in
the RTL: each clk chain now starts at a falling-edge register beside its
scan input pad (``u_scan_head_0`` to ``_5``), whose hold is judged half a
shift cycle from the input change.

Repair inside the incremental routing window legalized every change on
its own and was stopped after 15 minutes. The stage now repairs first and
legalizes once, as the stock flow does.
