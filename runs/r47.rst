.. ==========================================================================
.. r47.rst -- release 1.3 built from one commit
.. ==========================================================================

r47: release 1.3 from an empty build folder
===========================================

r47 is a clean clone of 6ed50ef with an empty build folder. It ran
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from 13:21 to 18:18
and then ``make views THREADS=14`` without ``-o`` from 18:18 to 18:33.
Nothing in the clone was changed between or during the two. The flow's
inputs at 6ed50ef are those of c8aee2c, at which release 1.2 was signed
off, since the commits between them change documents and run records
only.

1 Stages
--------

Every stage file up to the final database, DEF and netlist has the
sha256 of the file of the same name in r46, whose stages came from three
commits (``runs/r46.rst``). The stage files and the time at which r47
wrote them are given in the following table.

==========================  =======  ==================  ===========
File                        Written  sha256, first 16    Same as r46
==========================  =======  ==================  ===========
``1_synth.v``               13:24    7857babe269576d4    yes
``2_floorplan.odb``         13:27    fb8145a9f55317c5    yes
``3_scan.odb``              13:27    7378377a9b723f8b    yes
``4_pdn.odb``               13:27    9972f53c533d7740    yes
``5_1_place_global.odb``    13:30    cdde4018f27ac9c3    yes
``5_2_scan_stitch.odb``     13:30    716fe74dbf31e37e    yes
``5_3_place_detail.odb``    13:33    428bb58e86ae5e10    yes
``6_repair.odb``            13:39    7b4046ddba4514b4    yes
``7_1_cts.odb``             13:48    17ec504ee9fad59d    yes
``7_2_scan_hold.odb``       13:49    4257a155abbddd73    yes
``8_1_global_route.odb``    13:59    8b27064e739442ce    yes
``8_2_detail_route.odb``    15:35    783e21b14293af58    yes
``9_eco.odb``               16:15    0110a0f42394134a    yes
``9_1_eco_scan.odb``        16:45    9363c3a49598ba04    yes
``9_2_clock_fanout.odb``    17:16    6913cde017079e2d    yes
``9_3_trunk_width.odb``     17:17    b734ef55520e3fe5    yes
``final.odb``               17:17    d6e9e55f0ffb8049    yes
``final.def``               17:17    b05370fb1fccfa78    yes
``final.v``                 17:17    8bed2f28f6f9e723    yes
``sealring.gds``            17:17    2fc409d6186d3170    time stamps
``final.gds``               17:32    e251b4de625e88a2    time stamps
==========================  =======  ==================  ===========

The two GDS files differ from r46's only in the dates of their library
and cell headers (3 such records in the seal ring, 380 in the chip). A
record-by-record comparison with those dates left out found no other
difference, and KLayout's ``strmcmp`` finds none between r47's and
r46's files of either. The full sha256 of r47's chip GDS is
``e251b4de625e88a2017246a0dab4a3758b3f1bce6b4d86096ca0001ffe379ce4``, and
r46's is ``843f33b47fc3091ff73284dd8ee2a949c6bdafd2bb13e9addddeb0223ba964d7``.

Placement and every later stage read ``constraints/func.sdc``, whose
bound from the scan inputs to the chain heads changed at c8aee2c from
all 24 receiver pins to each of rx_data[7:0] alone. The stages came out
the same because each head is driven from one pad, so the bound covers
the same paths. r46's routed database comes from r43, whose detailed
routing ran with 10 threads, and r47's ran with 14. The router gave the same
routes, with 42,382 violations after its first iteration in both and the
same count after each of the other 23. It took 96 minutes against 136.

2 Sign-off
----------

The whole sign-off ran from 17:32 to 18:05 with 14 jobs:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 162 s
   PASS  slack        39 of 39 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  lvs          24 of 24 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 1923 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=37200 ... power_mw=117.3 period_ns=7.5 setup_slack_ns=0.10218 hold_slack_ns=0.054087 timed_endpoints=63595 exceptions=22 excepted_endpoints=19546 ...
   SIGNOFF PASS erlcorr: 29 passed; not applicable: lock, frozen, levels, faults, record

The 18 recorded figures equal those in ``runs/signoff.csv``, so the file
did not change. The worst slack of each mode and corner, from the check's
report, is given in the following table.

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

Coverage reads lines 99.793% (1,926 of 1,930) and branches 98.582% (834
of 846). The mutants check caught 29 of 30 in the first draw and 16 of
20 in the control draw. Its survivors are 15, 94, 96, 106 and 107. In
r46 the command proved 107 equivalent, and its proof log ends with
``Property proved.  Time =    19.90 sec`` under the CPU limit of 24 s
that the command sets for it. In r47 the same proof's log stops after a
progress line at 6.79 s, with no verdict, and 107 counts as a survivor.
The cause was not found. The control draw reads 80%, against r46's 85%
and the limit of 70%.

3 Project checks
----------------

``make signoff`` then ran ``make -k checks`` (18:05 to 18:18) on the
same database and parasitics:

.. code-block:: text

   utilization 0.690 (cells 1180984 um2, SRAMs 869110 um2)
   supply VDD Metal4 straps 143, 33.2 mm
   supply VSS Metal4 straps 145, 33.6 mm
   check_floorplan: passed
   clk         8433         6     2596          6     34   1152      2.504      3.060    0.556
   narrowed trunk segments 1783: 1687 for pin access inside the pin's cell, 96 outside
   FAIL clock_tree: 1 failures
   PASS current_density: VDD, VSS within 60% of the limits, worst 0.673 of it (Metal5 1.60 um wide)
   PASS bonding_list: 64 bond pads in build/reports/bonding_list.csv, as in the pad table of .../doc/spec.rst
   PASS scan flush: 8 chains of 1403, 1403, 1403, 1403, 1403, 1400, 483, 97 flip-flops, 2822 shift cycles, 187 s
   PASS reset X: 12 outputs known in 1334 samples over 10 us after a 400 ns reset, 45 s
   current-density cases: the hand figure is found, the terminal reading misses it, and five bad inputs fail

clk skew is 0.556 ns and insertion delay 3.060 ns. The clock-tree script
fails on the 96 narrow trunk segments outside the pins' cells, the
listed miss, so ``make signoff`` ended with status 2. Every other check
passed, and every case that must fail did. The current-density report,
the bonding list and the feed points are byte for byte those of r46.

4 Views
-------

``make views`` wrote every view from this run, its current-density
report included, since no input of a stage had changed. It compared
with r46's views as follows.

- The chip LEF, the three Liberty models, both netlists, the bonding
  list, the port margins, the current-density report and the static-drop
  logs and CSV files are byte for byte those of r46.
- The SPEF files and both SDC files differ only in their date line, and
  the GDS in its header dates.
- The power report differs only in its first line, which names the
  commit (6ed50ef against c8aee2c).

The delivered slow SPEF is sign-off's own file of this run (sha256
``db1ba2abefc90827...`` for both). The smallest port margins are 0.576 ns
of setup (``rx_data[7]``, slow) and 0.256 ns of hold (``spi_mosi``, fast),
and the power report reads 117.0 mW in the peak window at the typical
corner (VDD 112.8 mW) and 110.7 mW over the workload.

The layout picture in ``doc/routed.png`` was drawn from r46's final
database, which has the sha256 of r47's.

5 Against r46
-------------

Every figure of sign-off, of the project's checks and of the views is
the same as in r46, with one exception: the mutants check's control draw
reads 16 of 20 (80%) against 17 of 20 (85%), because mutant 107's
equivalence proof ended without a verdict (section 2). Its limit is 70%,
and the check passed in both runs.

No ECO script or metal-change patch was needed outside the Makefile's
stages, so none is kept.
