.. ==========================================================================
.. r46.rst -- release 1.2 layout from r43's ECO database
.. ==========================================================================

r46: scan pass with the pad nets held, and release 1.2
======================================================

r46 runs ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clone of
ec07fb1 with r43's stage files up to the ECO database (``9_eco.odb``).
The stage files up to ``7_2_scan_hold.odb`` have the sha256 of clean
runs r37 and r41 (``runs/r43.rst``), and the global-routing, detailed
routing and ECO stages ran in r43 from b2cedc3, whose files for those
stages are those of ec07fb1. The scan pass of the ECO, the clock-copy
stage, the final database, the GDS and sign-off ran here.

1 Scan pass and clock-copy stage
--------------------------------

The scan pass held the nine nets from the rx_data[7:0] pads to the
chain heads (one pad drives its head through a buffer), and its hold
repair put its three delay cells on branches of their own. The delay
cell that r45 had on ``rx_data[7]``'s pad net now drives only the
capture branch behind the earlier delay cell ``hold13354``.

.. code-block:: text

   ECO before wns 0.627 tns 0.000 hold -0.057 hold_slow 0.202 slew 2 cap 0 fanout 106 cells 65767
   ECO registers under 0.05 ns of hold 25
   ECO scan input nets held 9
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO after wns 0.626 tns 0.000 hold 0.053 hold_slow 0.212 slew 0 cap 0 fanout 109 cells 65794
   ECO scan hold fast 0.053 slow 0.212

These figures are read with the scan constraints. The pass's detailed
routing ended at 0 violations after 3,932, 182, 85, 9, 6, 6 and 0, and
one antenna round on 4 nets followed. It ran from 09:12 to 09:53.

The clock-copy stage merged 8 copies, removed one driver, gave one net
the trunk rule and rerouted 1,204 nets, every trunk among them. Its
detailed routing ended at 0 violations after 3,497, 130, 31, 5, 5 and 0,
and one antenna round on one net followed (09:56 to 10:32). The final
stage widened 304 of 400 trunk tapers outside the pins' cells and left
96.

2 Sign-off
----------

The first sign-off ran at ec07fb1 and read:

.. code-block:: text

   OPEN  crossings    12 of 13 items passed, 170 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rx_data[10] (asynchronous) to u_capture.sign_capture[10] (rx_clk)
   PASS  slack        39 of 39 items passed, 262 s
   PASS  routing      6 of 6 items passed, 872 s
   PASS  drc          3 of 3 items passed, 2124 s
   SIGNOFF OPEN erlcorr (not signed off): 28 passed; open: crossings; not applicable: lock, frozen, levels, faults, record

Every other check passed, so the scan pass's hold on the pad nets and the
trunks' rerouting mended both faults of r45. The crossing was listed as
a tool row since r43. The bound in ``constraints/func.sdc`` from the
scan inputs to the chain heads resolved to every one of the 24 receiver
pins and to the heads' pins:

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from [list [get_ports {rx_data[0]}] [get_ports {rx_data[10]}] ... [get_ports {rx_data[9]}]]\
       -to [list [get_pins {u_capture.sign_capture[10]$_DFF_NN0_/SCD}] [get_pins {u_scan_head_0.scan_out$_DFF_N_/D}] ...

The head of the rx_clk chain is ``u_capture.sign_capture[10]``, whose
scan input comes from ``rx_data[6]``. The crossing check judges the
bound by register, so it took ``rx_data[10]``'s own capture path into
that register, which the bound does not cover in timing, as bounded and
so asynchronous. With a bound from each of rx_data[7:0] to its own heads
the crossing check passed on the same database (13 of 13, ``--only
crossings`` in a copy of the checkout), and c8aee2c commits it and
withdraws the tool row and its stand-in script. Each head is driven from
one pad, so the bound covers the same paths as before.

The whole sign-off then ran again at c8aee2c on the same database with
14 jobs:

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed, 1909 s
   figures: ... synth_cells=37200 ... power_mw=117.3 period_ns=7.5 setup_slack_ns=0.10218 hold_slack_ns=0.054087 timed_endpoints=63595 exceptions=22 excepted_endpoints=19546 ...
   SIGNOFF PASS erlcorr: 29 passed; not applicable: lock, frozen, levels, faults, record

The worst slack of each mode and corner, read from the check's path
reports, is given in the following table.

=====  ===================  ==========  ==========
Mode   Corner               Setup (ns)  Hold (ns)
=====  ===================  ==========  ==========
func   slow_1p08V_125C      +0.102      +0.196
func   typ_1p20V_25C        +1.250      +0.094
func   fast_1p32V_m40C      +1.666      +0.054
scan   slow_1p08V_125C      +0.626      +0.196
scan   typ_1p20V_25C        +2.304      +0.094
scan   fast_1p32V_m40C      +3.198      +0.054
=====  ===================  ==========  ==========

Mutants: 29 of 30 caught in the first draw and 17 of 20 in the control
draw, one more (107) classed equivalent. Survivors 15, 94, 96 and 106
are those of r35. Coverage, read with ``--only coverage -v`` at c8aee2c
in a copy: lines 99.793% (1,926 of 1,930), branches 98.582% (834 of
846).

3 Project checks
----------------

``make checks`` ran at ec07fb1 after the first sign-off, on the same
database and its parasitics:

.. code-block:: text

   clk         8433         6     2596          6     34   1152      2.504      3.060    0.556
   narrowed trunk segments 1783: 1687 for pin access inside the pin's cell, 96 outside
   FAIL clock_tree: 1 failures
   PASS current_density: VDD, VSS within 60% of the limits, worst 0.673 of it (Metal5 1.60 um wide)
   PASS bonding_list: 64 bond pads in build/reports/bonding_list.csv, as in the pad table of doc/spec.rst
   PASS scan flush: 8 chains of 1403, 1403, 1403, 1403, 1403, 1400, 483, 97 flip-flops, 2822 shift cycles, 229 s
   PASS reset X: 12 outputs known in 1334 samples over 10 us after a 400 ns reset, 52 s
   PASS rx_capture_clock: 388 paths from 24 receiver pins start and end on rx_clk
   utilization 0.690 (cells 1180984 um2, SRAMs 869110 um2)
   supply VDD Metal4 straps 143, 33.2 mm
   supply VSS Metal4 straps 145, 33.6 mm
   check_floorplan: passed

clk skew is 0.556 ns and insertion delay 3.060 ns on the platform's
Liberty, which sign-off reads. The clock-tree script fails on the 96
narrow trunk segments outside the pins' cells, the listed miss (103 in
r35). Every case that must fail did. The stand-in check of the rx_data
crossing ran here for the last time, since c8aee2c withdraws it.

4 Views
-------

``make views`` ran at c8aee2c on the final database, with ``-o`` on
``final.odb`` and ``final.gds``, since ``constraints/func.sdc`` is an
input of the stages from placement on and make would otherwise have
rebuilt them. Its call of ``make current-density`` does not inherit
``-o`` and began to rebuild the placement, so it was stopped, and the
current-density report in the views is the one of ``make checks`` at
ec07fb1 on the same database. Every other view was written at c8aee2c.

The delivered slow SPEF is sign-off's own file: both have the sha256
``5bbb7ce10fb3a343...``, and the net ``clk_in`` reads the same in both:

.. code-block:: text

   views/erlcorr_slow.spef:                         *C_UNIT 1.12 PF   *D_NET *35216 0.135222
   signoff/erlcorr/parasitics/slow_1p08V_125C.spef: *C_UNIT 1.12 PF   *D_NET *35216 0.135222

That is 0.151 pF at the slow corner, 0.135 pF at typical (``*C_UNIT 1
PF``) and 0.119 pF at fast (``*C_UNIT 0.88 PF``), the scaling per corner
that sign-off applies. Each Liberty model was written from its corner's
SPEF in a session of its own.

``reports/port_margins.rpt`` holds 38 ports at each corner. The smallest
setup margin is 0.576 ns (``rx_data[7]``, slow) and the smallest hold
margin 0.256 ns (``spi_mosi``, fast). ``out_clk`` has no data path.

The power report reads 117.0 mW in the peak window at the typical
corner (VDD 112.8 mW, 94.0 mA) and 110.7 mW over the workload, with the
clock trees at 49.0 mW of the peak.

5 Not run
---------

No whole run of ec07fb1 or c8aee2c from an empty build folder was made.
``make checks`` was not repeated at c8aee2c. Of its scripts, the
clock-tree script and the withdrawn rx_data stand-in read
``constraints/func.sdc``. The clock-tree script reads the clocks' arrival
at the registers, which the bound on data paths does not change.
