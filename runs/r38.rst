.. ==========================================================================
.. r38.rst -- channels released before the hold repair, setup lost
.. ==========================================================================

r38 and r39: two repairs of the global-routing stage
====================================================

1 r38: channels released before the hold repair
-----------------------------------------------

r37's build folder was continued at 13:10 on commit 41c2645, which
releases the bank channel groups before the hold repair. The stage inputs
up to the scan-hold database are the same as in fbd6c90, so only the
global-routing stage and those after it ran again. The hold repair found
no failure, but it ran on the routed estimates for about 40 minutes, routing
and legalizing after every delay cell, and the legalization moved cells
up to 189 um. The stage ended with:

.. code-block:: text

   GRT before repair wns -0.367 tns -7.284 hold -0.043
   [INFO RSZ-0046] Found 851 endpoints with hold violations.
   ARRAY group 17453 cells, 510 joined
   max displacement          189.0 u
   wns_ns       -5.272
   tns_ns       -41.420
   hold_ns      0.082

The worst path, from ``u_out_port.divider[0]`` to
``u_out_port.port_addr[6]``, ran through an ``sg13g2_nand3b_1`` that
drove 0.313 pF with 4.2 ns of slew. The run was stopped in detailed
routing.

2 r39: placement estimates inside the routing window
----------------------------------------------------

A copy of the same folder ran the stage with the hold repair on placement
estimates, inside the incremental routing window as before. The repair
took seconds and inserted 137 delay cells on 153 endpoints, but the
legalization that followed crashed in the router's callback:

.. code-block:: text

   [INFO RSZ-0032] Inserted 137 hold buffers.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::setOrient(odb::dbOrientType) in /usr/local/bin/openroad.bin
    6# dpl::Opendp::detailedPlacement(...)

The nets of the new delay cells had no global route, which the
incremental window did not expect.

3 Fix
-----

Commit 5dd0288 keeps the channels until the antenna repair, as in r35,
runs the hold repair on placement estimates, lets the delay cells join
the groups that they serve, legalizes them with the stage's wide window
and then routes the whole design again instead of the incremental
window. Run r40 continues r37's folder from the scan-hold database on
that commit.
