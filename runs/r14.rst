.. ==========================================================================
.. r14.rst -- registered partial products in the solver multiplier
.. ==========================================================================

r14: registered partial products
================================

In r13 every setup miss ended on the partial sums of the solver's
multiplier, where two 18 x 9 products were formed and added in one cycle.
The RTL of commit d1dca5b registers each partial product on its own and
adds them in the next stage. The operand of a difference is complemented
at the operand register, so the product stage holds no adder beyond the
multiplier's own. Its latency in the solver's schedule is unchanged, and
the sign-off bench passes (15 of 15, solve cycles 22,218).

=====================================  =============  =============
Figure                                 r13            r14
=====================================  =============  =============
WNS, slow corner (ns)                  -1.982         -0.385
TNS (ns)                               -45.0          -2.08
standard cells                         50,815         51,425
cell area (um2)                        1,041,611      1,046,624
utilization after repair               0.643          0.645
hold, fast corner, ideal clocks (ns)   -0.185         -0.129
=====================================  =============  =============

The worst path is now a single 18 x 9 product, 10 ps short of the
-0.375 ns target:

.. code-block:: text

   Startpoint: u_solver.u_dot.x0_q[6]
   Endpoint:   u_solver.u_dot.product_high0[19]
     1.080  3.415 ^ _54117_/Y (sg13g2_o21ai_1)   slew 1.338, 0.089 pF
     1.130  6.771 ^ _37195_/_186_/Y (sg13g2_xnor2_1)  slew 1.375, 0.107 pF
    -0.385   slack (VIOLATED)

Two small gates drive long nets at over 1.3 ns of slew. The repair stage
legalizes after its last repair, so cells that legalization moved away
keep the sizes chosen for their old places. The repair stage now repairs
once more after legalization (r15).
