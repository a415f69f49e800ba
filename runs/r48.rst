.. ==========================================================================
.. r48.rst -- release 1.4, TopMetal2 ring gap of 5 um
.. ==========================================================================

r48: release 1.4 with the TopMetal2 ring gap at 5 um
====================================================

The TopMetal2 sides of the VDD and VSS core rings stood 3 um apart over
1,755.68 um on the south and north edges. The kit asks 5 um beside a
TopMetal2 line wider than 5 um where the parallel run is more than 50 um
(TM2.bR), so the two 10 um sides broke it at (1254.96, 375.62) and
(1254.96, 2134.30). Sign-off's DRC passed them. Its log shows the
kit's KLayout deck with ``RECOMMENDED enabled: true`` and ``Executing
rule TM2.bR``. Run alone on a generated case of two 10 um lines 3 um
apart over 100 um, the deck's TopMetal2 table reports nothing, while it
does flag a 7 um line beside a 3 um line. It therefore misses two wide
lines side by side.

The fix gives ``add_pdn_ring`` a spacing of 5 um on TopMetal2 and keeps
3 um on TopMetal1. The new check ``scripts/wide_space.py`` (``make
wide-space``, in ``make checks``) finds every TopMetal2 space under 5 um
whose run beside a part wider than 5 um exceeds 50 um, fill included,
and ``make wide-space-bad`` must see it fail on exactly the two misses of
``tests/cases/wide_space_lines.py``.

1 Cause, checked on the power grid
----------------------------------

The power-grid database was built with both spacings from the same
``3_scan.odb``, and each was streamed with ``flow/finish_gds.py``. The
one with the 3 um gap has the sha256 of r47's ``4_pdn.odb``. The check
read them as follows:

.. code-block:: text

   3 um ring:
   TM2.bR at (1254.96, 375.62): space 3.000 um beside a wide line over 1755.68 um
   TM2.bR at (1254.96, 2134.30): space 3.000 um beside a wide line over 1755.68 um
   FAIL wide_space: 2 spaces under 5.0 um beside TopMetal2 wider than 5.0 um
   5 um ring:
   PASS wide_space: no space under 5.0 um beside TopMetal2 wider than 5.0 um

Of the 38,875 supply shapes and vias of ``4_pdn.odb``, 193 differ
between the two. They are the VDD ring's four sides, whose TopMetal2
sides now lie 2 um further out, 52 VDD and 85 VSS straps between the
pad rows and the ring on TopMetal1 and TopMetal2, and 50 TopVia2 arrays
of VDD. Nothing below TopMetal1 differs, and the 12 feed points that
``scripts/power_sources.tcl`` writes are the committed ones.

2 Run
-----

r48 is a clean clone of 563f31c with an empty build folder. It ran
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from 10:57 to 14:19
and then ``make views THREADS=14`` from 14:20 to 14:30. The stage files
and the time at which r48 wrote them are given in the following table.

==========================  =======  ==================  ===========
File                        Written  sha256, first 16    Same as r47
==========================  =======  ==================  ===========
``1_synth.v``               10:59    7857babe269576d4    yes
``2_floorplan.odb``         11:01    fb8145a9f55317c5    yes
``3_scan.odb``              11:01    7378377a9b723f8b    yes
``4_pdn.odb``               11:01    5db1fe9ccfa17b65    no
``8_1_global_route.odb``    11:26    7a24ac56da5abbff    no
``8_2_detail_route.odb``    12:30    2d68eb51fc162cc7    no
``9_eco.odb``               12:57    d0b59fc4c012fa75    no
``final.odb``               13:34    0787e4afbb220e5d    no
``final.v``                 13:34    8bed2f28f6f9e723    yes
``final.gds``               13:46    97e8dd20863ad7aa    no
==========================  =======  ==================  ===========

Every database from ``4_pdn.odb`` on holds the new ring, so none can
match r47's. The final netlist has r47's sha256, so placement, the
tree, repair and the ECOs gave the same cells. Detailed routing took 64
minutes with 14 threads. Its first pass ended at 0 violations after
42,382, 11,809, 10,533, 266, 17, 11, 11 and 0, the counts of r43, and
the three antenna rounds put diodes on 99, 19 and 4 nets, as there.

3 Sign-off
----------

The whole sign-off ran from 13:46 to 14:09 with 14 jobs and ended as
follows:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 696 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  lvs          24 of 24 items passed, 1349 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erlcorr: 29 passed; not applicable: lock, frozen, levels, faults, record

The 18 recorded figures equal those in ``runs/signoff.csv``, so the file
did not change. The worst slack of each mode and corner is that of r47
to the picosecond: setup +0.102, +1.250 and +1.666 ns and hold +0.196,
+0.094 and +0.054 ns in func mode at slow, typical and fast, and setup
+0.626 ns in scan mode at slow. Coverage reads 99.793% of lines and
98.582% of branches. The mutants check caught 29 of 30 in the first
draw and 17 of 20 in the control draw, with 107 proved equivalent, as in
r46. Its survivors are 15, 94, 96 and 106. The static drop is 9.41 mV
(0.784%) on VDD and 9.10 mV (0.758%) on VSS, against 0.784% and 0.759%
in r47.

4 Project checks
----------------

``make signoff`` then ran ``make -k checks`` (14:09 to 14:19):

.. code-block:: text

   check_floorplan: passed
   FAIL clock_tree: 1 failures
   PASS bonding_list: 64 bond pads in build/reports/bonding_list.csv, ...
   PASS scan flush: 8 chains of 1403, 1403, 1403, 1403, 1403, 1400, 483, 97 flip-flops, 2822 shift cycles, 161 s
   PASS reset X: 12 outputs known in 1334 samples over 10 us after a 400 ns reset, 39 s
   TopMetal2 of erlcorr: 16585 shapes, 0 spaces under 5.0 um over more than 50.0 um
   PASS wide_space: no space under 5.0 um beside TopMetal2 wider than 5.0 um

The clock-tree script failed only on the listed 96 narrow trunk
segments outside the pins' cells (skew 0.556 ns, insertion delay
3.060 ns). The current-density script and its hand case failed at
once, because SciPy was not installed on this machine
(``ModuleNotFoundError``). After ``apt-get install python3-scipy``,
which ``.ci/run`` also does, ``make views`` ran the current-density
script and ``make current-density-cases`` was run by hand. Both passed:

.. code-block:: text

   PASS current_density: VDD, VSS within 60% of the limits, worst 0.674 of it (Metal5 1.60 um wide)
   current-density cases: the hand figure is found, the terminal reading misses it, and five bad inputs fail

The worst wire is the VDD Metal5 stripe at (384.35, 964.99) beside the
west pads, at 1.2936 mA (0.674, against 0.673 in r47). Every case that
must fail did, the wide-space case included. A second ``make -k checks
THREADS=14`` with SciPy present ran on the same database from 14:31 to
14:41. Every check passed in it except the clock-tree script on the
listed miss, and every case that must fail did.

5 Views
-------

``make views`` wrote every view from this run. The smallest port margins
are 0.576 ns of setup (``rx_data[7]``, slow) and 0.256 ns of hold
(``spi_mosi``, fast), and the power report reads 117.0 mW in the peak
window at the typical corner (VDD 112.8 mW) and 110.7 mW over the
workload, as in r47. The delivered slow SPEF is sign-off's own file of
this run (sha256 ``fbb12fa73a5bb2c4...`` for both). The GDS has the
sha256 ``97e8dd20863ad7aab3cb41dc85494c3f191bbf2cdee169876573ac0b8cc3b3d1``.

The layout picture drawn from r48's final database, which leaves out
both top metals, has the sha256 of ``doc/routed.png``.
