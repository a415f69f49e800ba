.. ==========================================================================
.. r26_trials.rst -- bank channel regions and the ECO's clock trunks on r26
.. ==========================================================================

r26 trials: bank channel regions and the ECO's clock trunks
===========================================================

Two fixes were tried on r26's own databases before they went into the
flow, each in a scratch folder with the scripts of the working tree.

1 Bank channel regions
----------------------

Every one of r26's five worst signed-off setup paths ran through a cell in
a bank channel: the inverter in front of ``u_solver.info[69]`` at
(828, 972) um, buffers of the ``u_array.flush`` tree at y = 972 um, and the
carry-save gates of ``u_solver.u_dot`` in the east channel B. Only Metal5
crosses the banks, so such a cell reaches the logic above the bank block
only round the end of its bank row, and its nets came out at about 0.2 pF
for 240 um of distance. At the repair stage the channels held 4,100 cells
of which about 2,000 were bank wrappers' ties and registers; the rest
belonged to the solver (east channel B: 1,400 unnamed gates), the
sequencer (195 registers in the west channels) and repair buffers.

flow/array_group.tcl now makes each channel an exclusive region (section
7.5 of the specification). The first attempt stopped in legalization
(DPL-0036) on four scan-enable buffers that repair had put inside a
channel, and the second on a buffer that repair had put over a bank: the
legalizer searches 500 sites and 100 rows, less than a bank row. Such
cells are now moved to the spine beside them before each legalization,
and the regions are removed before antenna repair, whose diodes are
legalized inside the command. Stages 5 to 8.1 were then run on r26's
netlist and grid, with the following result.

===============================================  ==========  ==========
Figure                                           r26         channels
===============================================  ==========  ==========
WNS after repair, slow (ns)                      -0.657      -0.262
TNS after repair (ns)                            -3.238      -22.036
WNS after the clock tree (ns)                    -0.253      -0.774
TNS after the clock tree (ns)                    -0.659      -43.313
hold buffers, clock tree and scan hold           2,421       1,884
global-route rounds to no overflow               6           6
WNS at global route before repair (ns)           -2.184      -1.319
WNS at global route after repair (ns)            -2.516      -0.463
TNS at global route after repair (ns)            -8.342      -184.153
decap in the array and spine (pF)                441.3       361.5
===============================================  ==========  ==========

The worst path improved by 2 ns, but more endpoints fail by a little: of
the global-route TNS, -109.5 ns falls on 368 ``u_solver.gain_b`` and
-53.0 ns on 331 ``u_solver.gain_c`` registers, -21 ns on the 64
``b_head`` and ``b_tail`` bits, and less than 0.5 ns elsewhere. The
solver, pushed out of the east channel, spreads further from its gain
registers. Sign-off judges the worst slack, so the regions went into the
flow (9a4555e). The gain registers' load paths were not read further.

2 Clock trunks in the ECO stage
-------------------------------

r26's ECO stage left 293 clock nets open. The router, started on the
routed database, reads a trunk's narrow pin tapers as breaks of the trunk
rule, rips those trunks up in part and, with no guides for nets that the
ECO did not touch, cannot route them again. The stage was run twice more
on r26's routed database, and sign-off's routing check was run on each
result.

==========================================  =========  =========  =========
Figure                                      r26        rule off   rerouted
==========================================  =========  =========  =========
open signal nets                            293        13         0
routing markers                             516        17         0
changed cells                               220        273        273
nets rerouted                               179        232        1,398
WNS in the stage's extraction (ns)          -1.612     -1.934     -1.435
hold in the stage's extraction (ns)         -0.010     +0.095     +0.088
==========================================  =========  =========  =========

In the second column the trunks' rule was lifted while the router ran and
set again after it: 13 trunks still went open. In the third every trunk's
wires are destroyed and routed again from new guides, which is what the
flow now does (260f599). Both trials carried the hold margin of 0.10 ns,
against 0.05 in r26, which explains their equal cell counts and
r26's smaller one. The routing check's only
failure on the third result was the pending row that now has nothing
under it.

Not run on either trial: DRC, LVS, parasitics and timing sign-off, which
the next whole run covers.
