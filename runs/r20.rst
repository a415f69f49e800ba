.. ==========================================================================
.. r20.rst -- solver products in thirds, scan input registers
.. ==========================================================================

r20: solver products in thirds, scan input registers
====================================================

r20 is the flow of commit c5cf299 from synthesis to global routing, with
the stages of be71879. The solver's dot-product unit forms six 18 x 6
products in place of four 18 x 9 ones (r17, r19), and each clk scan chain
starts at a falling-edge register beside its scan input pad (r18).

===================================  =============  =============
Figure                               r16/r17/r18    r20
===================================  =============  =============
WNS after placement repair (ns)      -0.292         +0.010
standard cells after repair          51,476         51,918
utilization after repair             0.645          0.646
WNS after the tree (ns)              -0.372         +0.031
hold after the tree, fast (ns)       +0.045         +0.073
scan-mode hold before repair (ns)    -1.286         -0.420
scan-mode hold after repair (ns)     +0.101         +0.100
WNS at global route (ns)             -3.083         -0.293
TNS at global route (ns)             -45.3          -0.461
hold at global route, fast (ns)      -0.078         +0.063
global route overflow                0              0
===================================  =============  =============

Chains of 1,392 (five), 1,389, 483 and 97 registers were stitched. The
tree balance added 313 buffers. Arrival at the clk sinks after the tree,
slow corner, placement parasitics:

=================================  ========  ===============
Sinks                              count     arrival (ns)
=================================  ========  ===============
rising-edge registers              8,337     2.50 to 2.97
SRAM clock pins                    18        2.48 to 3.30
falling-edge scan input registers  6         3.56 to 3.62
=================================  ========  ===============

One SRAM clock pin was balanced 0.4 ns past the target, because the first
round of the balance assumes 0.15 ns a buffer. The six scan input
registers sit beside the west pads, far from any leaf of the tree.

The worst setup paths at global route are inside the dot-product unit
(-0.293 ns from ``x0_q`` into ``product_high0`` and -0.085 ns into the
sum), with estimates that the closing notes of the sign-off tool put about
0.6 ns on the pessimistic side. Antenna repair at global route left no
violation after five rounds (282, 110, 14, 6, 0).
