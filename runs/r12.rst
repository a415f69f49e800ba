.. ==========================================================================
.. r12.rst -- wrapped arithmetic operators in synthesis
.. ==========================================================================

r12: wrapped arithmetic operators
=================================

Run r11 left the solver's worst paths at -2.70 ns (``u_solver.state`` to
the shift and saturation in ``u_solver.u_scale``) and -2.33 ns (the
partial sums of ``u_solver.u_dot``). Both are carry chains of 30 to 60
bits that the ABC area script maps as ripple logic. r12 repeats the flow on
the RTL of commit c4f47e6 with ``SYNTH_WRAPPED_OPERATORS = 1``, which
builds adders as parallel-prefix trees and multipliers as Booth trees
before ABC.

=====================================  =============  =============
Figure                                 r11            r12
=====================================  =============  =============
worst core-clock slack (ns)            -2.70          -1.50
worst path                             u_scale        u_dot.high_sum
standard cells                         51,473         49,575
cell area (um2)                        983,167        1,028,649
utilization after repair               0.646          0.639
WNS, all paths (ns)                    -34.70         -35.07
hold, fast corner (ns)                 -0.159         -0.161
=====================================  =============  =============

The shift and saturation path left the worst list. The remaining misses
are the 18 x 9 partial sums of the solver's multiplier, which the RTL
splits further. The all-path WNS is still the chip select bound, removed
in the RTL after this run. The setting is kept. Not checked: the early
sign-off on this database.
