.. ==========================================================================
.. r44.rst -- scan-mode ECO and clock-copy stage on r43's ECO database
.. ==========================================================================

r44: scan-mode ECO and clock-copy stage
=======================================

r44 continues r43 from its ECO database (``9_eco.odb``). A clone of
25cab40 with r43's stage files ran the scan pass of the ECO with 8
threads. The clone was then brought to ed99a1d, which adds the
clock-copy stage, the stand-in check for the crossing and the tool row,
and ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from there.
The stage files up to ``9_eco.odb`` are r43's, and the logs of the
stages up to ``7_2_scan_hold`` were copied from r41, whose stage files
those are, since the scan-flush script compares the chains with the
stitch log.

1 Scan pass of the ECO
----------------------

.. code-block:: text

   ECO before wns 0.627 tns 0.000 hold -0.057 hold_slow 0.202 slew 2 cap 0 fanout 106 cells 65767
   ECO bank inputs buffered 10
   ECO registers under 0.05 ns of hold 25
   [INFO RSZ-0046] Found 25 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO changed cells 13 rerouted nets 1214

The figures of this pass are read with the scan constraints, so its
setup figure is that of the 20 MHz shift. Three delay cells on the
branches of the scan enable took 25 endpoints to the 0.10 ns target,
and the bank-input step buffered the two address pins of bank 5 with
eight others.

The first pass closed with, in scan mode:

.. code-block:: text

   ECO after wns 0.626 tns 0.000 hold 0.052 hold_slow 0.210 slew 0 cap 0 fanout 111 cells 65826

The pass wrote its database at 04:55 and was still extracting it for
its closing report when a watcher script, which was to move the clone to
ed99a1d once the file appeared, stopped the first ``make``. ``make``
deleted the file as an unfinished target, so the relaunched ``make``
ran the pass again from ``9_eco.odb`` with the same inputs. The figures
above are those of the first pass. A watcher must wait for ``make`` to
leave a stage, not for the stage's file.

The second run wrote its database at 05:58 and closed with the same
figures, its scan-mode report included:

.. code-block:: text

   ECO scan hold fast 0.052 slow 0.210

2 Clock-copy stage and what did not run
---------------------------------------

The clock-copy stage started at 05:58 and printed:

.. code-block:: text

   CLOCK drivers without loads removed 1, nets given the trunk rule 1
   CLOCK copies merged 8, nets rerouted 4

Its detailed routing ended at 0 violations after 2,448, 2,397, 2,398,
101, 4, 1, 1 and 0 (06:31), and its first antenna check found 5 nets. Its antenna rounds, the final database, the
GDS, sign-off (with
``--record``) and the project's checks were still to come when the
session ended, so r44 has no sign-off figure, and the stand-in crossing
check has run on r43's database only.
