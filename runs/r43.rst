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

Its incremental global routing ended within minutes. The ECO's detailed
routing ended at 0 violations after 5,165, 771, 686, 28, 3 and 0, and
antenna rounds followed on 9 and 2 nets. The stage took 53 minutes
(02:27 to 03:20) and read on its own extraction at the end:

.. code-block:: text

   ECO after wns 0.103 tns 0.000 hold 0.055 hold_slow 0.202 slew 2 cap 0 fanout 105 cells 65767
   ECO scan hold fast -0.057 slow 0.202

3 Sign-off
----------

The final database, the GDS and sign-off followed. Sign-off failed on
three checks, each a case that no earlier run had shown:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 236 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rx_data[10] (asynchronous) to u_capture.sign_capture[10] (rx_clk)
   FAIL  electrical   7 of 19 items passed, 277 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_long_acc.u_bank_5.u_mem/A_ADDR[6] 0.7829 ns (at most 0.5952), u_long_acc.u_bank_5.u_mem/A_ADDR[7] 0.7359 ns (at most 0.5952)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_1_1__21298_/X 14 (at most 8)
   FAIL  slack        38 of 39 items passed, 283 s
           fail hold/scan/fast_1p32V_m40C: -0.056837 ns (at least 0), scan_en to u_regs.window_wdata[17]$_SDFFE_PN0P_/SCE; 13 of 27526 endpoints miss, by 0.5915 ns in all

- Scan-mode hold is repaired in the scan-hold stage on placement
  estimates and only reported after routing. On the routed database the
  scan enable reaches 13 endpoints up to 0.057 ns inside their hold
  window at the fast corner, the ``window_wdata`` registers of the
  register file first and ``out_data[0]`` of the output port among
  them. The ECO reports this line (``ECO scan hold fast -0.057``)
  and repairs func mode only. 25cab40 runs the ECO script a second time
  with the scan constraints (``9_1_eco_scan``).
- The two address pins of bank 5 went over the slew limit after the
  ECO's own routing. Its bank-input step buffers such pins at the start,
  from the first extraction. The scan pass of 25cab40 runs that step
  again on the ECO's result.
- The ECO gives each register more than 200 um from its clock driver a
  copy of that driver beside it (24 here). Twelve of them copy drivers
  of the falling-edge rx_clk tree for the rx_data sign-capture
  registers, which stand beside their pads on three edges, and hang on
  one net (``clknet_1_1_1__21298_``), whose fanout became 14. 863b75c
  adds a stage that lets copies within 150 um of one another share one
  copy of up to eight registers. On r43's ECO database it removes 8 of
  the 12 and leaves the net at 6.
- The crossing check read ``rx_data[10]`` as asynchronous into its
  sign-capture register. On the same database, timing starts both of
  that pin's paths at rx_clk with its input delays, as on the other 23
  pins. The one difference seen is three hold delay cells between the
  pad and the register, against two on the other pins. This is listed
  as a tool item in ``signoff/pending`` (074324d), and
  ``scripts/rx_capture_clock.tcl`` stands in. It holds every path from
  the 24 pins into the capture registers to rx_clk at both delays (388
  paths on r43), and fails on a case that times ``rx_data[10]`` against
  ``clk``.

The other checks passed, among them setup (+0.103 ns at slow), func
hold (+0.055 ns at fast), IR drop, routing, antennas, DRC and LVS. The
record check failed on one figure that the new layout moves:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 19546, recorded as 19492 (within 0.02)
   SIGNOFF FAIL erlcorr (not signed off): 26 passed; failed: crossings, slack, electrical, record; not applicable: lock, frozen, levels, faults

4 Project checks
----------------

The current-density, bonding-list, reset and floorplan checks passed,
with every case that must fail failing as written. Two checks failed:

.. code-block:: text

   FAIL trunk nets without a rule of twice the minimum width and spacing: 2 (clknet_8_143_0_clk_in_regs clknet_2_3_0__21298_)
   FAIL trunk nets without a routed wire: 1 (clknet_2_3_0__21298_)
   FAIL trunk nets with segments under twice the minimum width: 103 outside a pin's cell
   FAIL scan flush: stitch log .../build/reports/5_2_scan_stitch.log not found, lengths not compared, 1 errors, lengths 1403, 1403, 1403, 1403, 1403, 1400, 483, 97

- The far-sink copies took every register of ``clkbuf_2_3_0__21298_``,
  which was left driving nothing, and left
  ``clknet_8_143_0_clk_in_regs`` driving only buffers without the trunk
  rule. ed99a1d removes such a driver and gives such a net the rule in
  the clock-copy stage.
- The scan flush compares the chain lengths with the stitch log, which
  this build folder lacked because its stages came from r41 without
  their logs. The flush itself checked every bit of the eight chains
  with none wrong or unknown (1,419 bits on chain 0).
- The 103 narrow stubs are the listed trunk class of
  ``signoff/pending``.

The clock-tree script read, on sign-off's slow SPEF and the platform's
Liberty:

.. code-block:: text

   clock      sinks  inverted  buffers  inverters others trunks   min (ns)   max (ns) skew (ns)
   clk         8433         6     2596          6     34   1152      2.490      3.065    0.575
   rx_clk       483        24      139          1      0     43      1.717      2.394    0.677
   spi_sclk      97         1       23          1      0      8      1.093      1.265    0.172

The worst supply current density was 0.674 of 60% of the LEF limit
(Metal5 of VDD), with the worst Metal1 rail at 0.408. The run took
from 00:07 (detailed routing) to 04:24 (the end of the project checks).
