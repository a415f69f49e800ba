.. ==========================================================================
.. r01.rst -- timing-driven placement stops on the reset tree
.. ==========================================================================

r01: timing-driven placement stops on the reset tree
=====================================================

The first placement ran on the first full netlist (59,298 instances after
the 52,659 synthesis buffers were removed). Timing-driven global placement
stopped in its first timing iteration, inside the resizer:

.. code-block:: text

   [INFO GPL-0101]    Iter: 309, overflow: 0.634, keep resizer changes at: 1
   [INFO RSZ-0038] Inserted 7348 buffers in 926 nets.
   [CRITICAL RSZ-2008] buffering pin _106944_/Y: wire step options empty

The pin drives the synchronized clk-domain reset, a net of 8,118 loads
once the synthesis buffers are gone. The placement stage now runs
``repair_design -pre_placement`` before global placement, which builds the
reset and enable trees first (6,273 buffers on that netlist), and the
inner repair no longer meets such a net.

No timing or area was reported. The same netlist placed without timing
drive and repaired afterwards gave WNS -35.1 ns at ideal clocks, most of it
on the output port, whose ports were still behind synthesis buffers (fixed
in the floorplan stage since).
