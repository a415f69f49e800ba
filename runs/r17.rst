.. ==========================================================================
.. r17.rst -- first clock tree: gated branches and SRAMs early
.. ==========================================================================

r17: first clock tree, gated branches and SRAMs early
=====================================================

r17 builds the clock trees on the r16 database (RTL as d1dca5b) with the
tree builder's clustering at eight sinks and buffers every 100 um. The
builder's own dummy loads stopped it first:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

With dummy loads off the tree was built, but the builder treats each of the
34 clock gates and the SRAM clock pins as sinks of their own and balanced
neither against the ungated registers. Arrival at the clk pins, slow
corner, placement parasitics:

================================  ========  ===============
Sinks                             count     arrival (ns)
================================  ========  ===============
ungated registers                 6,439     2.60 to 3.00
shadow registers behind gates     1,860     2.01 to 2.23
SRAM clock pins                   18        1.47 to 1.64
================================  ========  ===============

The stage now measures the arrivals after the builder and puts buffers in
front of each gate and each SRAM clock pin, in two rounds, until their
mean arrival meets the median of the ungated registers (317 buffers). The
spread over all clk sinks fell from 1.52 ns to 0.48 ns, with insertion
from the pad at most 3.0 ns.

The worst setup path was unchanged by the tree, -0.372 ns inside the
solver's 18 x 9 partial product, and two of its nets carried 0.09 and
0.11 pF from X1 gates, because the four multipliers were placed across a
millimetre. The next runs treat the multiplier (r19, r20).
