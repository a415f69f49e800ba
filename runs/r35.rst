.. ==========================================================================
.. r35.rst -- current density without terminal links, release 1.1
.. ==========================================================================

r35: current density without terminal links, release 1.1
========================================================

r35 builds release 1.1. A clean clone of d42e431 with an empty build
folder ran ``make signoff THREADS=10`` and then ``make views
THREADS=10``, with no change to the clone. The installed ``signoff`` was
version 1.6d. The commit changes no stage of the flow. It replaces the
current-density analysis, adds its hand case to CI and removes the
current-density tool row from ``signoff/pending``.

1 Current density
-----------------

The IR solver gives each cell one terminal node and links it at 1 mOhm
to every node of the net inside the cell's supply pin. An SG13G2 cell's
supply pin covers its stretch of the rail, so wherever the pin holds two
rail nodes the rail current between them runs through the terminal
(2 mOhm) and not through the Metal1 (about 0.6 Ohm for 2 um of a 0.44 um
rail). Decap cells and antenna diodes have terminals too. The earlier
script read sign-off's currents from this
network. Its worst wire, 1.058 at a register's 0.23 um finger
(``runs/r33.rst``, section 3), was rail current through the finger, and
its "grid wire" figure (0.631) covered only the rail pieces that no cell
bridges. No figure measured the Metal1 rails.

``scripts/pg_network.tcl`` now writes the solver's network of each rail
with ``write_pg_spice``, from sign-off's power per instance and the feed
points of ``signoff/erlcorr.power.toml``, together with the net's wires,
via arrays, pin shapes and cell outlines. Pad cells get no power, since
theirs is drawn from the I/O supply. ``scripts/current_density.py``
drops every terminal link and draws each cell's current at the nodes its
terminal was linked to, each node taking the part of the cell's width
nearest to it. It solves the network with SciPy's sparse LU solver,
checks the residual and that the feeds deliver what the cells draw, and
fails on a node that draws current with no path to a feed, a sink whose
cell is not in the shapes and a sink joined to no node.

The solver meshes a rail together with the pins of the cells on it, and
some of its resistors run diagonally from the rail through a finger and
back. Judged resistor by resistor on r34's database, one read 0.652 at a
0.26 um finger of ``_57118_``, an ``sg13g2_xor2_1`` that draws 0.57 uA.
A Metal1 rail is therefore judged by the current that crosses it at each
x, summed over every Metal1 resistor within half a row (1.89 um) of the
rail. A pin finger carries at most its own cell's current, which is
judged at the narrowest Metal1 shape of the pin. Wires on other layers
are judged resistor by resistor, and vias per array.

With the links kept (``--through-terminals``), the script's drop is
9.37 mV on VDD and 9.54 mV on VSS, the solver's own figures for the same
power, which checks the parsing and the solve against the solver.

The hand case ``tests/cases/current_density_rail`` holds a 6 um rail,
0.44 um wide, under three cells of 0.05 mA each, fed at one end through a
via of two cuts. The first segment carries the current of two and a half
cells, 0.125 mA, which at 1.25 times is 0.156 mA against 0.264 mA, or
0.592. Read through the terminals, the same segment carries 0.0005 mA
(0.002). Twice the current fails at 1.184; a cut via, a missing feed, a
sink of an unknown cell and a sink with no links each fail.
``make current-density-cases`` runs them in CI and in ``make checks``.

The figures on r34's final database, which r35 rebuilt, are given in the
following table against the earlier reading. Every figure is within the
aim of 0.9, so the grid was not changed.

===========================  ===============================  ===================================
Figure                       earlier reading (r34)            this reading (r35)
===========================  ===============================  ===================================
worst item, VDD              0.811, finger with rail current  0.676, Metal5 stripe
worst item, VSS              1.058, finger with rail current  0.576, finger at its cell's current
worst Metal1 rail, VDD, VSS  not measured                     0.364, 0.496
worst via, VDD, VSS          0.318, 0.214                     0.298, 0.253
static drop, VDD, VSS (mV)   9.4, 9.6 (sign-off)              14.3, 15.3 (script, not judged)
===========================  ===============================  ===================================

The earlier reading's worst Metal1 grid piece, 0.631 on VSS, was a
stretch of rail that no cell bridges.

2 Timeline
----------

The stage times, read from the modification times of the stage files,
reports and the run's own log, are given in the following table. The run
started at 15:27:21 and ended at 18:25:02, 2 h 58 min in all.

===============================================  ==========
Step                                             Minutes
===============================================  ==========
synthesis to global routing (``8_1``)            21.8
detailed routing (``8_2``)                       69.6
ECO (``9_eco``)                                  37.6
trunk widening and final database                2.3
filled GDS with seal ring                        9.6
sign-off, every check                            19.1
project checks with their failing cases          8.9
hand-off views (``make views``)                  8.7
===============================================  ==========

3 Same databases as r34
-----------------------

Every stage file of r35 up to and including ``final.odb`` and
``final.v`` has the sha256 of r34's. The two ``final.gds`` files have
the same length and differ in 2,280 bytes, as r34's did against r33's,
where a walk record by record found only the date fields of the headers.
This time they were compared by length and differing bytes only. Every figure of sign-off's ``report.json`` (104
figures) equals r34's except the RTL simulation's run time (27.2 s in
r34, 24.8 s in r35). The mutants check leaves the same survivors (15,
94, 96 and 106). ``make image`` drew ``doc/routed.png`` again from r35's
final database with the sha256 of the committed picture. The current-density
report of r35 is line for line the one that the new script gave on
r34's final database.

4 Results
---------

Sign-off ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 676 s
   PASS  lvs          24 of 24 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS erlcorr: 30 passed; not applicable: lock, frozen, levels, faults

The project's checks that followed passed the floorplan, bonding list,
feed points, current density, scan flush and reset checks, and every
case that must fail failed as written. The clock-tree script failed on
the trunk class of ``runs/r33.rst``, section 2, so ``make signoff``
ended with an error:

.. code-block:: text

   FAIL trunk nets with segments under twice the minimum width: 103 outside a pin's cell
   FAIL clock_tree: 1 failures
   PASS current_density: VDD, VSS within 60% of the limits, worst 0.676 of it (Metal5 1.60 um wide)
   current-density cases: the hand figure is found, the terminal reading misses it, and five bad inputs fail

The current-density report of the hand-off views names, for each rail:

.. code-block:: text

   VDD: 94.399 mA drawn at 69782 terminals, 476944 nodes, 17 of them feeds
     static drop in this model 14.27 mV (1.189%), not judged here, sign-off's 9.41 mV
     worst Metal1 rail   0.364, 0.0961 mA, Metal1 rail 0.44 um wide, x 996.915 to 997.175 at (997.045, 1621.620)
     worst other wire    0.676, 1.2978 mA, Metal5 1.60 um wide at (384.350, 964.990)
     worst via           0.298, 0.0715 mA per cut, Via4 x 6 cuts at (2115.100, 1947.790)
     worst pin finger    0.576, 0.0899 mA, Metal1 0.26 um wide, pin of clkbuf_1_1_2_clk_in
   VSS: 94.399 mA drawn at 69770 terminals, 496471 nodes, 17 of them feeds
     static drop in this model 15.29 mV (1.274%), not judged here, sign-off's 9.59 mV
     worst Metal1 rail   0.496, 0.1310 mA, Metal1 rail 0.44 um wide, x 1488.535 to 1490.295 at (1489.415, 1617.840)
     worst other wire    0.497, 0.9540 mA, Metal5 1.60 um wide at (389.850, 961.210)
     worst via           0.253, 0.0607 mA per cut, Via4 x 6 cuts at (1262.520, 432.010)
     worst pin finger    0.576, 0.0899 mA, Metal1 0.26 um wide, pin of clkbuf_1_1_2_clk_in

The lines are shortened from the report, which also gives each limit.
The main figures against r34 are given in the following table.

=============================================  =====================  =====================
Figure                                         r34                    r35
=============================================  =====================  =====================
commit                                         d594ddd                d42e431
sign-off verdict                               PASS, 30 checks        PASS, 30 checks
setup WNS, func, slow, typical, fast (ns)      +0.151, +1.203, +1.638 +0.151, +1.203, +1.638
hold, func and scan, fast (ns)                 +0.091, +0.041         +0.091, +0.041
clk skew, insertion delay (ns)                 0.593, 2.956           0.593, 2.956
narrow trunk segments outside pin cells        103                    103
worst supply item, current density             1.058 (terminal path)  0.676
static drop VDD, VSS (sign-off)                0.784%, 0.799%         0.784%, 0.799%
DRC, LVS, router violations                    0, clean, 0            0, clean, 0
=============================================  =====================  =====================

Commit d42e431 is tagged ``release-1.1``. ``.ci/run`` from a clean clone
of d42e431 with an empty HOME passed in 824 s, with 8 threads held to 5
cores beside this run.

5 Not checked
-------------

The position split of each cell's current over its pin's nodes was not
compared with a transistor-level extraction of any cell. The network's
static drop (1.27% on VSS) is printed and not judged; sign-off's figure
stays the judged one. The band of half a row was checked on the hand
case and on the rails named above, not rail by rail. The GDS files were
compared by length and differing bytes, not by a geometric XOR.
``runs/signoff.csv`` still holds r30's recorded figures, which r35's
record check passed against.
