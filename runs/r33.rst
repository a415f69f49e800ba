.. ==========================================================================
.. r33.rst -- trunk stubs widened, and the current density cause
.. ==========================================================================

r33: trunk stubs widened, and the current density cause
========================================================

r33 is the first whole run with the trunk widening step of the final
stage (``flow/trunk_width.py``) and the cell-pin section of
``scripts/current_density.py``. A clean clone of 072788a with an empty
build folder ran ``make signoff THREADS=10``. While detailed routing
ran, the clone was brought to 3edea74, which changes only
``flow/trunk_width.py`` (section 2), ``scripts/current_density.py`` and
documents. No stage before the final stage reads those files, and the
Makefile is the same in both commits. r32, a clean clone of 72af4d2, was
stopped in its scan hold stage to make room for r33.

Every stage up to the ECO has the same inputs as r28 to r31, and its
figures equal theirs (``runs/r28.rst``). The trials of this record ran
on r31's databases: t1 to t3 on its ECO database, and r31w, a clone
holding r31's stage files up to the ECO, for the final stage, the GDS and
sign-off of each version of the widening step.

1 Runs
------

The runs and trials are given in the following table.

=====  ==========  ============================================  =================================================
Run    Commit      What ran                                      Outcome
=====  ==========  ============================================  =================================================
r32    72af4d2     ``make signoff`` from an empty build folder   stopped in the scan hold stage
r33    072788a,    ``make signoff`` from an empty build folder   SIGNOFF PASS; clock-tree and current-density
       3edea74                                                   scripts fail (sections 2, 3)
t1     072788a     trunk nets rerouted, ``-min_access_points 1`` stopped, DRT-1231 on pins without access
t2     072788a     trunk nets rerouted, router as in the flow    421 narrow stubs outside the pins' cells
r31w   072788a     final stage, GDS and sign-off on r31          routing and DRC failed (section 2)
r31w   c933b87     final stage, GDS, routing and DRC checks      both passed; 103 narrow segments outside
t3     c933b87     remaining stubs widened, neighbours rerouted  285 narrow stubs outside the pins' cells
=====  ==========  ============================================  =================================================

2 Trunk stubs
-------------

The router narrows every wire of a net with a non-default rule to the
default width inside a box around each pin's access points, which takes
in the access layer and the one above and reaches three pitches beyond
the outermost access point. Most stubs that leave a pin's cell are
vertical Metal2 wires from the output pin of an ``sg13g2_buf_16``, whose
pin runs nearly the cell's height, into the next row. Three attempts
were made.

t1 took the router's minimum of access points per pin from 3 to 1, so
that the box around each pin would be smaller. With all 1,186 trunk nets
rerouted on r31's ECO database, the router stopped in its second pass:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 2688 violations.
   [ERROR DRT-1231] Pin _40371_/A1 does not have access point
   [ERROR DRT-1231] Pin u_solver.stalled$_DFF_PN0_/CLK does not have access point
   Error: exp_trunk.tcl, 15 DRT-1231

t2, the same reroute with the flow's settings, gave 421 narrow stubs
outside the pins' cells and 1,695 inside, as r31 did, so the stubs follow
from the router and not from the ECO's changes.

The final stage now widens the stubs. ``flow/trunk_width.py`` reads the
ECO database, finds each trunk path without the rule that has a segment
outside every cell of the net's pins, and gives it the rule's width where
the rule's spacing (0.42 um) is free around the widened wire, or else the
0.24 um that the Metal2 spacing table asks beside a wire of 0.40 um. A
stub whose only obstacle is a via pad of its own net is tried again with
the narrow wires of the net that it touches. Every widened wire joins the
index of shapes before the next is judged. The first version, at
072788a, counted no shape of the trunk net itself, and r31w's sign-off
found the widened stubs 0.18 um from their own via pads beside narrow
jogs:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/Metal2: 23 in build/signoff/erlcorr/routing/violations.txt
   FAIL  drc          3 of 4 items passed
           fail rule/M2.b: 37 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'

At c933b87 a shape of the net that the widened wire does not touch counts
like any other, and r31w's routing and DRC checks then passed:

.. code-block:: text

   TRUNK tapers outside pin cells 418, widened 316 on 275 nets (16 with only the layer's spacing), left 102
   PASS  routing      6 of 6 items passed, 418 s
   PASS  drc          3 of 3 items passed, 1216 s

t3 tried the stubs that stayed narrow. It widened them all on r31's ECO
database, took up the wires of the 42 signal nets within 0.48 um of them
and ran the router. Its first pass read 2,911 violations, most of them
at the trunk stubs, and it rerouted those trunks with new tapers: the
route ended with no violation and 285 narrow stubs outside the pins'
cells.

.. code-block:: text

   A3 neighbour wires destroyed 42
   [INFO DRT-0199]   Number of violations = 2911.
   [INFO DRT-0199]   Number of violations = 0.
   narrowed trunk segments 1172: 887 for pin access inside the pin's cell, 285 outside

The widening must therefore stay the last step that touches the routes,
and a stub that no spacing allows needs its neighbour moved by hand.

=============================================  ==========  ==========  ==========
Figure                                         r31         r31w        r33
=============================================  ==========  ==========  ==========
narrow trunk segments outside the pins' cells  422         103         103
narrow trunk segments inside the pins' cells   1,695       1,677       1,677
=============================================  ==========  ==========  ==========

The stubs left are blocked by signal routes on the next Metal2 track, by
via pads of their own net that the widened wire would leave a notch to,
or by the pad cells of the three clock inputs, whose stubs start inside
the pad. The class stays open after three attempts.

3 Current density
-----------------

The worst wire of r30 and r31, 1.058 of the derated limit, is a finger of
the VSS pin of ``u_long_acc.bank_rdata[5]$_DFF_PN0_``, 0.23 um wide and
joined to the rail only at one end. The solver's currents put 0.119 mA
into that finger and 0.1 uA out of it:

.. code-block:: text

   Metal1,966.5750,604.8000,Metal1,968.0550,604.8000,1.193e-04
   Metal1,968.0550,604.8000,Metal1,968.1450,604.3050,1.193e-04
   Metal1,968.1450,604.3050,Metal1,968.2900,604.9920,1.001e-07

The register draws 6.3 uW (5.3 uA) in sign-off's power. The solver's
network, written with ``write_pg_spice`` from sign-off's own script for
VSS, shows why. The register's terminal node is linked at 1 mOhm to seven
nodes of its pin, from the finger at x = 968.1 um to the rail at 983.0
um, so the rail current between them runs through the finger and the
terminal node:

.. code-block:: text

   R286569 Node_Metal1_968145_604305 ITermNode_Metal1_975303_604497 R=1.000000e-03
   R287979 Node_Metal1_970800_604800 ITermNode_Metal1_975303_604497 R=1.000000e-03
   R290245 ITermNode_Metal1_975303_604497 Node_Metal1_982970_604800 R=1.000000e-03

In the layout the finger is a dead end and carries only the register's
own current. The figure is the solver's, so the item stays open in
``signoff/pending`` as a tool item. ``scripts/current_density.py`` now
also judges each cell's own current, from sign-off's power per instance,
at the narrowest Metal1 shape of its supply pins, and reports the worst
wire of the grid apart from cell pins. On r33 it reads:

.. code-block:: text

   VSS: 510804 segments from build/signoff/erlcorr/ir/VSS.current.csv, 19040 vias carry current
     worst wire  1.058 of 60% of the LEF limit, 0.1491 mA against 0.1410, Metal1 0.23 um wide (pin of u_long_acc.bank_rdata[5]$_DFF_PN0_)
     grid wire   0.631 of 60% of the LEF limit, 0.1665 mA against 0.2640, Metal1 0.44 um wide (grid)
     worst via   0.214 of 60% of the LEF limit, 0.0513 mA per cut against 0.2400, Via4 x 6 cuts
   cell supply pins: 223116 cells, each cell's own current through its narrowest Metal1 supply shape
     worst pin   0.576 of 60% of the LEF limit, 0.0899 mA against 0.1560, VDD of clkbuf_1_1_2_clk_in (sg13g2_buf_16)

Every grid wire and via is within the aim of 0.9. The placement of such
cells beside a rail via or another drive strength, which the finding
asked for, would not change the finger's figure, since the current there
is the rail's and not the cell's, and neither was tried.

4 Results
---------

Sign-off of r33 ended ``SIGNOFF PASS erlcorr: 30 passed; not applicable:
lock, frozen, levels, faults``. ``make -k checks`` then failed the
clock-tree script on 103 narrow trunk segments and the current-density
script on the cell-pin finger of section 3. It also failed the
current-density case that must fail for a wrong reason: the new grid
line found no grid wire in the case's VSS file and failed the rail. That
is fixed at f885d97, and the checks were run again in r33's folder with
the same result for the design and every failing case as written. The
main figures are given in the following table.

=============================================  =====================  =====================
Figure                                         r31                    r33
=============================================  =====================  =====================
sign-off verdict                               FAIL (stale row)       PASS, 30 checks
setup WNS, func, slow (ns)                     +0.151                 +0.151
hold, func, fast (ns)                          +0.092                 +0.091
hold, scan, fast (ns)                          +0.041                 +0.041
clk skew, insertion delay (ns)                 0.593, 2.955           0.593, 2.956
narrow trunk segments outside pin cells        422                    103
worst supply wire, grid wire, via              1.058, -, 0.318        1.058, 0.631, 0.318
worst cell's own supply current                -                      0.576
power in the peak window, typical (mW)         117.6                  117.6
DRC, LVS, router violations                    0, clean, 0            0, clean, 0
CI from a clean clone, empty HOME              1,108 s (782411e)      1,066 s (3edea74)
=============================================  =====================  =====================

The views of r33 were written by ``make views`` and the picture by
``make image``. The databases of r33 up to the ECO are byte for byte
those of r28 and r31, and its trunk widening output is that of r31w at
c933b87.

5 Not checked
-------------

No ``make signoff`` of one commit ran from an empty build folder to the
end. The trunk widening was checked by sign-off's routing and DRC checks
on r31w and r33; its spacing test covers wires, vias, pins and
obstructions above Metal1 and does not apply the end-of-line or minimum
step rules of the deck, which the DRC check then judged. The solver's
figure for the cell-pin finger was not compared with an independent
solver. ``runs/signoff.csv`` still holds r30's recorded figures, which
r33's record check passed against.
