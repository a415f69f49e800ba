.. ==========================================================================
.. r02.rst -- array region of registers only
.. ==========================================================================

r02: array region of registers only
===================================

The first array region held only the array's 4,115 registers, since flat
synthesis leaves gate names without a module path. The placer treats the
region as a fence for every other cell, so the rest of the logic, the
array's adders included, had to fit outside it:

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0019] Utilization:                    92.733 %
   [INFO GPL-0014] Region name: array.
   [INFO GPL-0019] Utilization:                    29.645 %

Global placement made no progress (overflow 0.97 after 120 iterations in
14 minutes) and the run was stopped. The group now also takes every gate
whose loads all lie in the group (12,526 cells and 279,575 um2 in place of
4,115 registers), the region is sized for 50% density of that area, and
buffers that repair adds join the group by the same rule. Outside the
region the density is then about 45%.
