.. ==========================================================================
.. r03.rst -- timing-driven placement aborts in rebuffering
.. ==========================================================================

r03: timing-driven placement aborts in rebuffering
===================================================

With the reset tree built before placement and the array group complete,
timing-driven global placement passed its electrical repair and then
aborted (exit 134) in the rebuffering pass of its first timing iteration:

.. code-block:: text

   [INFO GPL-0101]    Iter: 330, overflow: 0.634, keep resizer changes at: 1
   [INFO RSZ-0038] Inserted 388 buffers in 295 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
       16800 |     +0.5% |     775 |

Global placement is now driven by wirelength only, and setup is left to
``repair_design`` and ``repair_timing`` after legalization. The cost is a
placement that does not see the critical paths. It should be tried again
with timing drive when the tool is updated.
