.. ==========================================================================
.. r43.rst -- whole run of b2cedc3 from r41's scan-hold stage
.. ==========================================================================

r43: setup repair after the hold repair, and the ECO's hold selection
=====================================================================

r43 runs ``make signoff THREADS=10`` on b2cedc3 from r41's
``7_2_scan_hold.odb``. Every stage file up to that one has the sha256 of
r37's and r41's, both clean runs with empty build folders, and the
commits after 3dbf08c change only the global-routing stage, the ECO
stage, the documents and the run records. The global-routing stage was
run once in a copy of the checkout with 12 threads, and the rest with
10.

1 Global routing
----------------

The stage keeps r42's hold repair with the global routes' hold gaps and
then repairs setup once more on the global routes (71161eb):

.. code-block:: text

   GRT registers with hold uncertainty from the global routes 2022, largest 0.163 ns
   [INFO RSZ-0046] Found 969 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 805 hold buffers.
   GRT after hold repair wns -0.509 tns -0.590 hold 0.067
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   max displacement           44.2 u
   wns_ns       0.024
   tns_ns       0.000
   hold_ns      0.085

The setup repair runs with the scan enable free, as the other repairs of
the stage do, so its worst endpoint is ``out_data[0]`` on a shift path
timed at the core clock (-13.4 ns), which no repair can meet. It still
resized the five cells that the ring adders needed. It also printed
"Removed 5 buffers" although it was given ``-skip_buffer_removal``. The
hold on the global routes after it is +0.085 ns, so no hold repair was
undone that the figure shows. Every congestion report of the stage has
no overflow.

2 Detailed routing and ECO
--------------------------

Detailed routing took 136 minutes (00:09 to 02:25). The first pass
ended at 0 violations after 42,382, 11,809, 10,533, 266, 17, 11, 11
and 0. Three antenna rounds put diodes on 99, 19 and 4 nets, each
followed by a routing pass that ended at 0 violations, and the last
check found none.

On its own extraction the ECO stage read hold at +0.064 ns at the fast
corner, so the shadow paths that r41 left at -0.027 ns were repaired
before routing, and its selection from b2cedc3 found no register to
repair:

.. code-block:: text

   ECO before wns 0.101 tns 0.000 hold 0.064 hold_slow 0.217 slew 6 cap 0 fanout 99 cells 65647
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
   [INFO RSZ-0098] No setup violations found
   ECO registers under 0.05 ns of hold 0
   [INFO RSZ-0033] No hold violations found.
   ECO changed cells 67 rerouted nets 1238
