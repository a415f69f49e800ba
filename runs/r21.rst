.. ==========================================================================
.. r21.rst -- first detailed route and the routed-database ECO
.. ==========================================================================

r21: first detailed route and the routed-database ECO
=====================================================

r21 routes the r20 database in detail (commit c5cf299 with the stages of
a947e8e, clock balance of r20). The router finished in 24 minutes on 10
threads with no violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 82 net violations.
   [INFO ANT-0001] Found 88 pin violations.

The ECO stage's first report read setup +1.069 ns and hold -0.071 ns at
the fast corner and -0.103 ns at the slow one, on 21 inputs of the frame
buffer (``A_DIN``, ``A_ADDR``), where the global-route estimates had
shown +0.063 ns. Those setup and hold figures came without wire
parasitics (the extraction was not read back, r22); sign-off later found
setup at -1.170 ns. The antenna rule failed on 82 nets.

The first ECO on the routed database stopped three times:

- A list of placed instances taken before ``remove_fillers`` held deleted
  fill cells, and the next command crashed (signal 11).
- The router, started afresh on the routed database, stopped on its own
  earlier wires to the SRAM pins, which stand off the track grid:
  ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 42 nets, all of
  them SRAM nets.
- With those nets cleared it routed, but the antenna round's jumpers gave
  a pad net the same error. With the pad nets cleared as well, the router
  started from 825,179 violations and reduced them by less than 1% in
  three rounds, and the run was stopped.

The fixes that followed: the last hold repair at global route keeps
0.25 ns in hand, antenna diodes are added in the detailed-routing session
itself (diodes only, fill cells taken out and put back around them), and
the ECO clears only the SRAM nets before each routing round.

Sign-off's placement, grid and macros checks passed on this database; the
routing check passed its rules, opens, shorts and die-edge items, and
failed only on the ports: the 44 signal ports had their pins on the bond
pads' TopMetal2, above the signal layers. The final stage now draws each
signal port on its pad cell's Metal5 pin.
