.. ==========================================================================
.. r25.rst -- closure fixes of r24, stopped in global routing
.. ==========================================================================

r25: closure fixes of r24, stopped in global routing
====================================================

r25 ran the flow of 072412d from synthesis, with every fix that the r24
reports called for: the solver's products in carry-save form with
registered selects (a9b5f40), timing- and routability-driven placement,
parasitic estimates set from r24's extraction and the platform's Liberty
(c6411d9), buffers at the single-port SRAM outputs and a typical corner in
repair (e18b799), the new clock stage (52be11d), the scan hold margin on
rx_data alone, and the power grid with row-end Metal4 pairs and decap
(19706de). It was stopped in global routing after 2.5 hours, which did
not converge.

Up to the clock tree the run met its targets at the stages' own
estimates, which now land within 0.1 ns of the extraction (see
``runs/r24_paths.rst``). The solver's paths left the worst list:

=====================================  ==========  ==========
Figure                                 r24         r25
=====================================  ==========  ==========
cells after synthesis, pads included   not kept    37,147
WNS after repair, slow (ns)            +0.010      +0.067
cells after repair                     51,923      47,972
utilization after repair               0.646       0.616
WNS after the clock tree, slow (ns)    +0.028      -0.086
worst path after the clock tree        solver      array, one
                                                   endpoint
hold after the clock tree, fast (ns)   +0.032      +0.047
scan-mode hold buffers                 175         206
=====================================  ==========  ==========

The balance of the clock stage ended with the registers' arrivals from
-0.012 to +0.079 ns around their targets (clk 3.069 ns over 6,516
registers, rx_clk 2.249 ns, spi_sclk 1.859 ns):

.. code-block:: text

   CTS far sinks moved 12
   CTS inverted branches moved 3, with 1 buffers
   BALANCE remaining deficits -0.012 to 0.079 ns

Global routing then needed 558 rounds of overflow removal and took the
trunk rule off 11 clock nets, and it had not finished when it was
stopped:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_8_168_0_clk_in_regs
   ...
   [INFO GRT-0102] Start extra iteration 18/50

r23 needed 8 such rounds. A global route of three rounds on the
databases of r25 shows that the overflow is there before the clock tree,
so placement or the grid causes it, not the tree:

=====================================  ==========  ==========  ==========
Overflow after three rounds            repair      clock tree  scan hold
=====================================  ==========  ==========  ==========
Metal2                                 389         829         595
Metal4                                 1,980       1,728       1,869
all layers                             2,966       3,345       3,359
=====================================  ==========  ==========  ==========

Most of it lies in gcells of no capacity over the bank columns, on 139
nets that cross the back-to-back SRAM rows. Among them are the bank
address nets, each driven by one buffer of the timing-driven placement
(``place16745`` in channel B drives ``A_ADDR[0]`` of banks 0 to 3, two of
them in channel A), and leaf clock nets that feed balance buffers at the
SRAM clock pins of both channels. A net with pins in both channels must
go round the column through the spine or along the core edge.

Two runs to the repair stage on r25's netlist, each followed by the same
three rounds of global routing, separate the grid from the placement:

=====================================  ==========  ==========  ==========
Repair stage, r25's netlist            r25         r24's grid  wirelength
                                                               placement
=====================================  ==========  ==========  ==========
overflow after three rounds            2,966       2,969       1,457
Metal4 overflow                        1,980       1,952       1,201
WNS after repair, slow (ns)            +0.067      +0.042      -0.657
cells after repair                     47,972      47,953      48,507
=====================================  ==========  ==========  ==========

The new grid costs nothing here, and the timing- and routability-driven
placement doubles the overflow. For comparison, r23's database after its
scan hold stage had 922 gcells of overflow after three rounds and routed
after eight. Placement is driven by wirelength again (7d800ca), and the
repair stage is left to recover the slack that the timing mode gave.

Note that an earlier make command with the r24 build folder as its
target rebuilt that folder's stages up to the scan hold stage with the
flow of that time, so r24's databases before global routing are no
longer kept. Its routed, final and streamed databases and its sign-off
output are intact and are what ``runs/r24_paths.rst`` and
``runs/r24_eco.rst`` read.

Unchecked: nothing after the scan hold stage was built, so r25 has no
routed figures, and r24 stays the latest whole sign-off.
