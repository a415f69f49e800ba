.. ==========================================================================
.. r19.rst -- solver product region, rejected
.. ==========================================================================

r19: solver product region, rejected
====================================

r19 tried to cure the r17 miss by placement alone. The registers of the
solver's dot-product unit and their logic (7,798 cells, 95,437 um2) were
held in a region of 457 by 380 um east of the array, under the table SRAM.

==============================  ========  ========
Figure after repair             r16       r19
==============================  ========  ========
WNS, slow corner (ns)           -0.292    -1.734
TNS (ns)                        -1.15     -24.98
==============================  ========  ========

The worst path was still inside one product (``y1_low_q`` to
``product_low1``) and held 25 gates, with xnor2 gates driving 0.04 to
0.05 pF at 0.5 to 0.8 ns each. The product's depth was the cause, not
its spread, so the region was dropped and the products were split in the
RTL (r20).
