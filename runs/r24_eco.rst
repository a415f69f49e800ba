.. ==========================================================================
.. r24_eco.rst -- ECO stage on the routed database of r24
.. ==========================================================================

r24 ECO: repairs on the routed database of r24
==============================================

The ECO stage ran on r24's routed database (``8_2_detail_route.odb``) on
4 threads, by hand with ``IN_DB``, ``OUT_DB`` and ``REPORT_DIR`` set and
``openroad -no_init -exit -threads 4 flow/eco.tcl``. Until now the stage
passed that database on unchanged, because a router started afresh on a
routed database had not converged (825,179 violations in r21).

Two causes were found. The first is extraction in the routing session.
OpenRCX rewrites every signal wire of the database it runs on. Decoded
before and after one extraction of the r24 database, the wires lost all
of the router's patches and 1,837 of them gained a turn into an extended
point, which the router's wire reader joins into one diagonal segment,
the ``DRT-1010`` that r21 took for off-grid SRAM pins:

.. code-block:: text

   paths 1,018,128 -> 58,521   patches 92,384 -> 0   rule marks 9,672 -> 2,456
   nets read with a diagonal segment 0 -> 1,837

The r21 ECO extracted before its routing, and r23's file copy only hid
the lost patches. Extraction now runs in a session of its own on the
database file, before the repairs and again on the written result, with
sign-off's rules file, cut resistances and capacitance scaling
(1.12 at slow, 0.88 at fast). Its first figures equal sign-off's for r24.

The second cause is in the router itself and is not removed. It keeps no
record of the default-width tapers it draws where a clock-trunk net meets
a pin, and a fresh session takes every segment of such a net at the trunk
rule's width. On the r24 database with nothing changed the router started
from 1,975 spacing violations, left them through its first two rounds and
cleared all but 68 in the third:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1975.
   Metal Spacing     1137    535    186    112      5

The ECO stage therefore reroutes those pin accesses in every run, which
costs about 10 minutes on 4 threads. Tapers that it routes again may come
back at the trunk width.

A first run stalled at 7 violations from the 7th to the 11th round and
was stopped. The shorts lay at resized cells, which the legalization had
locked with the unchanged ones, so a cell sized up in place still
overlapped its neighbour. Resized cells now move with the new ones, and
``check_placement`` follows the legalization.

The repairs run on the extracted parasitics, and the nets they change
take placement estimates. Wires are removed only from nets with a new,
moved or resized cell or with changed pins (216 cells, 349 nets), and the
incremental global route gives those nets their guides. Buffer removal is
left out, since merging two nets' stored global routes failed
(``GRT-0703``), and so are estimates from the stored global routes
(``RSZ-0074``).

.. code-block:: text

   [INFO RSZ-0038] Inserted 149 buffers in 174 nets.
   [INFO RSZ-0040] Inserted 26 buffers.
   [INFO RSZ-0051] Resized 69 instances: 69 up, 0 up match, 0 down, 0 VT
   ECO changed cells 216 rerouted nets 349
   [INFO DRT-0199]   Number of violations = 7939.
   [INFO DRT-0199]   Number of violations = 3126.
   [INFO DRT-0199]   Number of violations = 3018.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 31 net violations.
   [INFO GRT-0015] Inserted 50 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO after wns -0.850 tns -42.287 hold -0.000 hold_slow 0.233 slew 78 cap 25 fanout 12 cells 59275

Three antenna rounds added 50, 2 and 2 diodes, each routed again in the
same session to 0 violations. The written database holds 92,529 patches
against 92,384 before. The figures below come from the stage's own
extraction, at slow for setup and the electrical limits and at fast for
hold. Fanout misses are counted as the timer lists them, where sign-off
counts 4 of the 64.

=====================================  ==========  ==========
Figure                                 before      after
=====================================  ==========  ==========
setup WNS, func, slow (ns)             -1.330      -0.850
setup TNS, func, slow (ns)             -21.095     -42.287
failing setup endpoints, slow          57          128
hold, func, fast (ns)                  +0.094      -0.0004
slew misses at slow (pins)             101         78
capacitance misses at slow (pins)      25          25
fanout misses (pins)                   64          12
cells without fill                     59,048      59,275
router violations                      0           0
antenna nets                           0           0
=====================================  ==========  ==========

The worst setup slack gained 0.48 ns, but more endpoints fail and the
total grew. The repairs saw the nets they changed through placement
estimates and ended at -0.701 ns with one endpoint left, so those
estimates were optimistic by some 0.15 ns on the worst path and more on
others. The one hold miss (``u_solver.gain_c[107]``, scan input, 0.4 ps)
comes from the same estimates. A second repair round on the extracted
result, routed in the same session, is the next step and was not run.

Not checked: sign-off on the new database (final stage, GDS, DRC, LVS
and timing), the clock-tree script on the widened tapers, and scan-mode
timing, which the stage does not load.
