.. ==========================================================================
.. r34.rst -- one commit from an empty build folder to sign-off
.. ==========================================================================

r34: one commit from an empty build folder to sign-off
======================================================

r34 is the whole run of one commit that the closure asks for. A clean
clone of d594ddd with an empty build folder ran ``make signoff
THREADS=10``, which builds every stage, the filled GDS, the whole
sign-off and then the project's own checks (``make -k checks``). Nothing
in the clone was changed while it ran. The installed ``signoff`` was
version 1.6d, as for r33.

1 Timeline
----------

The stage times, read from the modification times of the stage files and
logs, are given in the following table. The run started at 08:29:30 and
ended at 11:08:30, 2 h 39 min in all.

===============================================  ==========
Step                                             Minutes
===============================================  ==========
synthesis to global routing (``8_1``)            18.5
detailed routing (``8_2``)                       67.6
ECO (``9_eco``)                                  31.7
trunk widening and final database                2.0
filled GDS with seal ring                        9.6
sign-off, every check                            20.4
project checks with their failing cases          8.9
===============================================  ==========

2 Same databases as r33
-----------------------

Every stage file of r34 up to and including ``final.odb`` has the
sha256 of r33's, and so of r28's up to the ECO (``runs/r28.rst``). The
two ``final.gds`` files have the same length and differ in 2,280 bytes.
Walked record by record, they differ only in the library header (one
BGNLIB record) and 379 structure headers (BGNSTR), which hold the dates
of the write; every other of the 16,582,758 records is the same. Every figure of sign-off's
``report.json`` (104 figures) equals r33's except the RTL simulation's
run time (24.3 s in r33, 27.2 s in r34). The mutants check caught and
missed the same mutants; three caught mutants (3, 4 and 20) are credited
to another testbench run than in r33, since the runs finish in another
order. The picture ``doc/routed.png`` was drawn again from r34's final
database by ``make image`` and has the sha256 of r33's, and the hand-off
views were written by ``make views`` in r34's folder.

3 Results
---------

Sign-off ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 603 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  lvs          24 of 24 items passed, 1217 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS erlcorr: 30 passed; not applicable: lock, frozen, levels, faults

The project's checks that followed passed the floorplan, bonding list,
feed points, scan flush and reset checks, and every case that must fail
failed as written. Two scripts failed on the design, with the figures of
r33:

.. code-block:: text

   narrowed trunk segments 1780: 1677 for pin access inside the pin's cell, 103 outside
   FAIL clock_tree: 1 failures
   FAIL VSS: wires and vias above 60% of the limit at 1.25 times the current: 1, worst Metal1
        0.23 um wide (pin of u_long_acc.bank_rdata[5]$_DFF_PN0_) at (968.100, 604.553) 1.06
   FAIL current_density: 1 failures
   make: *** [Makefile:236: signoff] Error 1

The trunk stubs are the class of ``runs/r33.rst``, section 2, after its
three attempts. The current-density figure is the IR solver's rail
current through a register's supply finger (``runs/r33.rst``, section
3), which version 1.6d's IR run gives again unchanged; it stays a tool
item in ``signoff/pending``.

=============================================  =====================  =====================
Figure                                         r33                    r34
=============================================  =====================  =====================
commit                                         072788a, 3edea74       d594ddd
sign-off verdict                               PASS, 30 checks        PASS, 30 checks
setup WNS, func, slow, typical, fast (ns)      +0.151, +1.203, +1.638 +0.151, +1.203, +1.638
hold, func and scan, fast (ns)                 +0.091, +0.041         +0.091, +0.041
scan setup (ns)                                +0.571                 +0.571
clk skew, insertion delay (ns)                 0.593, 2.956           0.593, 2.956
narrow trunk segments outside pin cells        103                    103
worst supply wire, grid wire, via              1.058, 0.631, 0.318    1.058, 0.631, 0.318
worst cell's own supply current                0.576                  0.576
static drop VDD, VSS                           0.784%, 0.799%         0.784%, 0.799%
DRC, LVS, router violations                    0, clean, 0            0, clean, 0
=============================================  =====================  =====================

``.ci/run`` from a clean clone of d1fe870, which adds this record and
the documents' figures to d594ddd, with an empty HOME, passed in 703 s
on 8 threads.

4 Not checked
-------------

The GDS files were compared record by record and not by a geometric
XOR. The solver's figure for the cell-pin finger was not compared with
an independent solver. ``runs/signoff.csv`` still holds r30's recorded
figures, which r34's record check passed against.
