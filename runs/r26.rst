.. ==========================================================================
.. r26.rst -- r25's fixes with wirelength placement
.. ==========================================================================

r26: r25's fixes with wirelength placement
==========================================

r26 runs the flow of e21419f from synthesis: every fix of r25, with
global placement driven by wirelength again (7d800ca), because the
timing- and routability-driven placement doubled r25's global-route
overflow. The figures of its stages so far are given in the following
table.

=====================================  ==========  ==========
Figure                                 r25         r26
=====================================  ==========  ==========
WNS after repair, slow (ns)            +0.067      -0.657
TNS after repair (ns)                  0           -3.238
cells after repair                     47,972      48,507
utilization after repair               0.616       0.637
WNS after the clock tree, slow (ns)    -0.086      -0.253
hold after the clock tree, fast (ns)   +0.047      +0.047
scan-mode hold buffers                 206         158
=====================================  ==========  ==========

The estimates now carry r24's extracted per-um values, so these slacks
read about 1 ns more pessimistic than r24's did at the same stages. The
worst paths after the tree end in the solver's carry-save stage:

.. code-block:: text

   -0.253 u_solver.u_dot.two0_q[5]$_DFF_PN0_ u_solver.u_dot.partial_sum[23]$_DFF_PN0_
   -0.203 u_solver.u_dot.x0_q[10]$_DFF_PN0_ u_solver.u_dot.partial_sum[22]$_DFF_PN0_
   -0.178 u_solver.u_dot.one0_q[7]$_DFF_PN0_ u_solver.u_dot.partial_sum[20]$_DFF_PN0_

Global routing converged after 6 rounds of overflow removal (r25: not
after 558), with no antenna violation left after diodes and jumpers:

.. code-block:: text

   GRT before repair wns -2.184 tns -74.817 hold 0.008
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 324 hold buffers.
   DECAP array   7620 cells    234.6 pF  (393.1 1151.0) to (1660.2 1613.7) um
   DECAP spine   6441 cells    206.7 pF  (1106.4 473.8) to (1402.6 1121.3) um
   wns_ns       -2.516
   tns_ns       -8.342
   hold_ns      0.072

Repair took TNS from -74.8 to -8.3 ns. The worst path, from
``u_long_acc.swap`` to ``u_solver.info[69]``, ends in an ``a22oi_1`` and an
``inv_1`` that each drive about 0.2 pF with 2.1 and 2.4 ns of delay, a
placement of the gate far from its register that repair did not mend.
The solver's carry-save stage follows at -0.844 ns.

Detailed routing on 12 threads took 42 minutes with three antenna rounds
(279, 27 and 1 diodes) and ended with 0 violations and one antenna net.
The ECO stage then repaired the routed database on its own extraction
and routed the change to 0 violations and 0 antenna nets:

.. code-block:: text

   ECO before wns -2.711 tns -6.673 hold 0.074 hold_slow 0.256 slew 20 cap 0 fanout 77 cells 69587
   ECO changed cells 220 rerouted nets 179
   ECO after wns -1.612 tns -14.874 hold -0.010 hold_slow 0.212 slew 15 cap 2 fanout 15 cells 69819

The whole sign-off on the streamed GDS ended ``SIGNOFF FAIL``: 20 checks
passed, and rtl, crossings, routing, ir, drc, lvs, parasitics, slack,
clocks and record failed, with electrical open. The misses of r24 that
the fixes addressed are gone, and the pending rows for them failed only
because nothing is left under them:

=====================================  ==============  ==============
Sign-off figure                        r24             r26
=====================================  ==============  ==============
VDD static drop                        1.632%          0.941%
VSS static drop                        0.90%           0.857%
Metal2 and Metal3 density rules        13 markers      none
rx_clk port skew, slow                 0.691 ns        met
clock-pin slew, typical                244 ps          met
setup WNS, func, slow                  -1.330 ns       -1.612 ns
setup endpoints missed                 57              48
hold, func, fast                       +0.094 ns       -0.010 ns
slew pins over, slow                   101             15
capacitance pins over, slow            25              2
power in the peak window               119.6 mW        118.1 mW
cell area                              1,219,944 um2   1,190,500 um2
=====================================  ==============  ==============

New misses, each with its cause as far as it was read:

- 293 clock nets are open in routing and LVS (for example
  ``clock_balance_net_31112090`` does not reach the clock pin of
  ``u_array.gen_cell[11].u_cell.u_shadow_gate``), and 293 nets therefore
  lack parasitics. Detailed routing ended with 0 violations before the
  ECO stage, and the ECO stage rerouted 179 nets, so the opens come from
  the ECO stage's handling of clock nets (their trunk rule and tapers),
  which the r24 trial did not show. The 503 Min_Area markers and the
  spacing markers (M2.b 1, M3.b 6, M4.b 2) also sit on clock nets. The
  TM2.b marker at (2127.80, 407.47) lies where a TopMetal2 strap was
  carried on to the ring.
- rtl: 1,081 registers' next states differ from the RTL. Not read yet;
  the equivalence check of the synthesized netlist passed.
- crossings and scan output setup (-19.5 ns to ``ctl_load``): the spi_sclk
  chain now ends at ``u_spi.write_data[15]``, which the crossing entry for
  the chain ends (``u_spi.command``) does not name.
- setup -1.612 ns: ``u_long_acc.swap`` to ``u_solver.info[69]`` through a
  long net pair, and the solver's carry-save stage.
- slew: the bank B_ADDR[6] pins of banks 2 and 3 (1.05 ns against 0.60).

Unchecked: the project's scripts after sign-off (``make checks`` stops
when sign-off fails) except the ones run by hand and given in the README.
