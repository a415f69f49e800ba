.. ==========================================================================
.. r42.rst -- hold repair with the global routes' hold gaps, c8cde0d
.. ==========================================================================

r42: hold gaps from the global routes
=====================================

r42 runs c8cde0d from r41's ``7_2_scan_hold.odb``. Every stage file up
to that one has the sha256 of r37's and r41's, and c8cde0d changes only
the global-routing stage, so ``make signoff THREADS=10`` redid the
stages from global routing on.

1 Cause and change
------------------

In r41 the ECO found 726 endpoints under its 0.10 ns hold margin, 720 of
them shadow registers, because placement estimates read those paths up
to 0.28 ns better than extraction. On r41's global-routing database a
session of its own read the same 726 endpoints three ways, as given in
the following table.

=====================================  ==============  ==============
Parasitics                             placement       global routes
=====================================  ==============  ==============
slack minus extracted slack, mean      +0.072 ns       +0.011 ns
slack minus extracted slack, largest   +0.276 ns       +0.093 ns
endpoints under 0.10 ns                12              576
=====================================  ==============  ==============

The global routes see these paths, so c8cde0d reads every endpoint
under 0.20 ns on them before the hold repair. A register whose worst
endpoint reads worse there than on placement estimates gets the
difference as extra hold uncertainty at its clock pin, and the repair
still runs on placement estimates, where it places nothing itself.

2 Global routing
----------------

.. code-block:: text

   GRT before repair wns -0.367 tns -7.284 hold -0.043
   GRT registers with hold uncertainty from the global routes 2022, largest 0.163 ns
   [INFO RSZ-0046] Found 969 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 805 hold buffers.
   ARRAY group 17613 cells, 670 joined
   max displacement          136.0 u
   wns_ns       -0.508
   tns_ns       -0.569
   hold_ns      0.047

Hold on the global routes went from -0.061 to +0.047 ns with no
overflow, but setup went from -0.020 to -0.508 ns. The worst path runs
from ``u_array.flush`` into ``gen_cell[14].u_cell.ring_real[12]``. 670
of the 805 delay cells joined the array group, and the legalization
moved cells up to 136 um, against 80 um in r41. Along the ring adder of
the worst path the nets gained 0.004 to 0.013 pF each (``_53018_`` from
0.004 to 0.014 pF, ``_53017_`` from 0.012 to 0.021 pF), which adds
0.8 ns to its arrival.

The run was stopped at the start of detailed routing, since a setup
miss of 0.5 ns was left to the ECO. The next change repairs setup once
more on the global routes after the hold repair (``runs/r43.rst``).

The figures of the global-routing stage are given in the following
table against r41.

=====================================  ==============  ==============
Figure                                 r41             r42
=====================================  ==============  ==============
registers with a hold gap              none            2,022
hold delay cells                       137             805
legalization, largest move             80.1 um         136.0 um
setup on the global routes             -0.020 ns       -0.508 ns
hold on the global routes              -0.061 ns       +0.047 ns
overflow                               0               0
=====================================  ==============  ==============

The hold figure of r42 is read with sign-off's uncertainty at the SRAM
clock pins, since c8cde0d also takes the repair's 0.25 ns off them
before the reports; r41's figure carries it.
