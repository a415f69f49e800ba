.. ==========================================================================
.. r24.rst -- fixes of r22 to global route
.. ==========================================================================

r24: fixes of r22 to global route
=================================

r24 ran the flow of a1d8efd with the pad grid of 6cbf898 from the power
grid to global routing: test_mode freed during repair, clock nets over
eight loads split (8 buffers), 20% slew and load margins, 7 um top-metal
straps and 0.25 ns of scan-mode hold margin. A first attempt also limited
wires to 300 um, which put 4,811 buffers on 2,519 nets and took the
setup slack after the tree from +0.028 to -0.233 ns, so that limit was
dropped (6e2ec5e).

The scan-mode hold repair with its 0.25 ns margin inserted 8,730 buffers
on the shift paths, against 175 at 0.10 ns in r23:

.. code-block:: text

   SCAN_HOLD before fast -0.426 slow -0.646
   [INFO RSZ-0032] Inserted 8730 hold buffers.
   SCAN_HOLD after fast 0.242 slow 0.460

The first global route still had no overflow (19.8% of the capacity), but
the incremental route after repair stopped after 50 minutes:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The scan-mode hold margin is back at 0.10 ns (8711dc4). Started again
from the scan-mode hold stage with the other fixes kept (175 hold buffers
there, as in r23), the flow of 8711dc4 routed globally with no overflow
(18.5% of the capacity) and left no antenna violation:

=====================================  ==========  ==========
Figure at global route                 r23         r24
=====================================  ==========  ==========
WNS, slow corner, estimated (ns)       -0.204      -0.427
TNS (ns)                               -0.319      -7.898
hold after fill, fast (ns)             +0.015      -0.035
overflow                               0           0
=====================================  ==========  ==========

Detailed routing of this database had started but not finished when this
record was written, so none of the fixes of a1d8efd and 6cbf898 has a
routed or signed-off result yet.
