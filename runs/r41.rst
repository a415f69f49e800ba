.. ==========================================================================
.. r41.rst -- clean run of 3dbf08c, hold repair in the ECO stage
.. ==========================================================================

r41: clean run of 3dbf08c
=========================

r41 is a clean clone of 3dbf08c with an empty build folder, started at
17:12 with ``make signoff THREADS=10``. It is the first whole run of the
commits after release 1.1 (the ALIGN mend, the hand-off views from
sign-off's parasitics, the narrowed rx_data crossing entry and bound, the
clock-tree check on the platform's Liberty, the supply-layer check and the
global-routing stage of 5dd0288).

1 Stages up to detailed routing
-------------------------------

Every stage file up to ``7_2_scan_hold.odb`` has the sha256 of r37's,
and the global-routing stage printed the same figures as r40:

.. code-block:: text

   GRT before repair wns -0.367 tns -7.284 hold -0.043
   [INFO RSZ-0046] Found 153 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 137 hold buffers.
   CHANNEL groups 3031 cells, 27 joined, 3 others moved out
   max displacement           80.1 u
   wns_ns       -0.020
   tns_ns       -0.020
   hold_ns      -0.061

Detailed routing took 97 minutes (17:55 to 19:32). The router reached
0 violations after 40,403, 11,526, 10,638, 209, 4 and 0, then repaired
108 antenna nets and 21 more in two rounds, each followed by a routing
pass that ended at 0 violations, and the third check found none.

2 ECO stage
-----------

On its own extraction of the routed database the stage read:

.. code-block:: text

   ECO before wns 0.199 tns 0.000 hold -0.027 hold_slow 0.005 slew 6 cap 0 fanout 89 cells 65952
   [INFO RSZ-0046] Found 726 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 592 hold buffers.
   ECO changed cells 671 rerouted nets 1815

Setup has 0.199 ns to spare, but hold at the fast corner is -0.027 ns,
and 726 endpoints lie under the stage's 0.10 ns hold margin, against
124 changed cells in r28's ECO (hold +0.075 ns there). A copy of the
stage's first part, run beside it on the same database, lists the
endpoints: 720 of the 726 are shadow registers of the correlator cells
and lanes (``shadow_real``, ``shadow_imag``, ``shadow_power``). The
shadow registers hang on the clock gates of their cells, and in the worst
path the gated branch reaches the shadow register 0.25 ns after the
launching ring register's leaf at the fast corner:

.. code-block:: text

   1.160 ^ u_array.gen_cell[14].u_cell.ring_imag[20]$_DFF_PN0_/CLK
   1.299 v u_array.gen_cell[14].u_cell.ring_imag[20]$_DFF_PN0_/Q
   1.412 ^ u_array.gen_cell[14].u_cell.shadow_imag[33]$_DFF_PN0_/CLK
   -0.027   slack (VIOLATED)

The global-routing stage repairs hold on placement estimates since
5dd0288. On the routed database with placement estimates, a third
session read the worst hold of the whole design at the fast corner as
+0.082 ns, and the two shadow pins above at +0.102 and +0.101 ns. On the
720 shadow endpoints that extraction puts under 0.10 ns, the estimates
read between 0.008 and 0.164 ns better (0.071 ns on average). The hold
repair of the global-routing stage therefore saw nothing to do on these
paths, and the work fell to the ECO. Its 592 delay cells stand mostly in the
array region's east part (x 1,600 to 1,700 um, y 1,100 to 1,450 um) and
in the bank block, and the incremental global routing of the ECO then
stayed in its congestion rounds, taking the trunk rule off clock nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: rx_clk_in
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_8_153_0_clk_in_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_balance_net_39411476

3 Not finished
--------------

The incremental global routing had started before 19:57 and was still
in its congestion rounds at 21:30, more than 90 minutes later, with the
last warning above. The stages
after it (the ECO's detailed routing, the trunk widening, the GDS,
sign-off, the project's checks and the views) need about 80 minutes
after it ends, which the session did not have, so the run was stopped
there at 21:30. Sign-off, skew and insertion delay on the platform's Liberty, the
port margins and the hand-off capacitance comparison were not run on
this layout.

4 Next step
-----------

The shadow paths need their hold met before detailed routing, where a
delay cell costs no incremental routing. The worst path's clock arrivals
at the fast corner, on placement estimates and on the ECO's extraction of
the same routed database, are given in the following table.

======================================================  ==========  ==========
Clock pin or stage                                      Estimate    Extracted
======================================================  ==========  ==========
ring register ``ring_imag[20]``, CLK arrival            1.226 ns    1.160 ns
first balance buffer ``clock_balance_1111094``, delay   0.064 ns    0.128 ns
clock gate output, GCLK arrival                         1.161 ns    1.218 ns
shadow register ``shadow_imag[33]``, CLK arrival        1.352 ns    1.412 ns
======================================================  ==========  ==========

The gap between the two clock pins grows from 0.126 to 0.252 ns. The
ring register's clock, through 17 clock buffers, extracts
0.066 ns faster than its estimate, and the gated branch starts with a
chain of ``sg13g2_buf_2`` balance buffers from ``clkbuf_leaf_9_clk_in``,
whose first stage takes twice its estimate.
The balance in ``flow/cts.tcl`` and the hold repair of the
global-routing stage both work on these estimates. A probe in a scratch
copy gave each clock gate's branch the mean arrival of its own unit's
other registers as target, in place of the clock's median. It added more
balance buffers than before (166 against 152 in the first round), so on
the estimates those registers arrive after the median. It cannot mend
the paths and was dropped. The clock wires' estimates, or a
hold repair on the global routes ahead of detailed routing, are the
next changes to judge at global routing.

The figures of the run are given in the following
table against r40 and r35, whose record gives no stage figures before
sign-off.

=====================================  ==============  ==============  ==============
Figure                                 r35             r40             r41
=====================================  ==============  ==============  ==============
global routing, setup (estimates)      not recorded    -0.020 ns       -0.020 ns
global routing, hold (estimates)       not recorded    -0.061 ns       -0.061 ns
detailed routing, minutes              69.6            not finished    97
ECO, hold before repair (extracted)    not recorded    not reached     -0.027 ns
ECO, cells changed                     not recorded    not reached     671
sign-off                               SIGNOFF PASS    not reached     not reached
=====================================  ==============  ==============  ==============
