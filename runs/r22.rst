.. ==========================================================================
.. r22.rst -- first whole sign-off run
.. ==========================================================================

r22: first whole sign-off run
=============================

r22 is ``signoff run signoff/erlcorr.toml`` on the routed database of r21
as it came from detailed routing, without its ECO, through the final
stage (signal ports on Metal5) and the GDS stage (seal ring and fill).
The sign-off configuration was that of 4d75e2a. The run was stopped in
the kit's extra DRC rules after 2 hours; every other check finished.

=============  ======  ================================================================
Check          Result  Figure or first item
=============  ======  ================================================================
design, size   pass
structure      pass
placement      pass    3 of 3
routing        pass    6 of 6, with the ports on Metal5
grid, macros   pass    11 of 11 each
lvs            pass    24 of 24, kit cells and SRAMs as black boxes
power          pass    about 119 mW in the workload's peak window, typical corner
bench          pass    17 of 17
gatesim        pass    24 of 24, synthesized and final netlists
coverage       pass    99.8% lines, 98.4% branches
mutants        pass    2 of 2 bars
sdc            pass    24 of 24
constrained    pass    19 of 19
exceptions     pass    3 of 3
corners        pass    12 of 12
antenna        fail    82 nets, ratios up to 503 against 200
crossings      fail    crossings not listed in the configuration
equiv, rtl     fail    scan insertion not declared, so every register differed
electrical     fail    test_mode's pad at 2.42 ns slew, SRAM pins at typ and fast,
                       fanout 16 on four gated clock roots
slack          fail    setup -1.170 ns in the dot-product unit; scan-mode spi_miso
                       -3.509 ns; scan-mode hold -0.153 ns on rx_data[20]
ir             fail    VDD 1.708% (limit 1.6%) at the spine's north end
clocks         fail    rx_clk port skew 0.687 ns (limit 0.675); clock-pin slew 224 ps
                       at typical on two registers
drc            stopped main rules: Pad.fR only (not counted); density: M2.j,
                       M2Fil.h (12 windows), M3Fil.h (3); extra rules: M2Fil.b (5),
                       M4Fil.b (2) before the stop
=============  ======  ================================================================

The project's current-density script read this run's per-segment
currents: at 1.25 times the peak, 8 VDD wires exceed 60% of the
technology LEF's limit, the worst a 1.6 um Metal5 stripe at the east end
of the core (1.28 of the derated limit) and a Metal1 rail (1.23). VSS
stays within (0.87). No via exceeds (0.47).

The worst setup path ends in the dot-product unit after an xor2_1 that
drives 224 fF (2.17 ns), with the operand register's output at 192 fF.
The flow's own extraction had read +1.069 ns there. Its ECO stage
extracted the wires but never read the result back as a SPEF, so its
timer most likely saw no wire parasitics at all; the stage now reads
them back.

What followed (commits a1d8efd to 6e2ec5e): the configuration lists the
scan insertion and every crossing; spi_miso is strobed against its own
falling edge in scan mode; repair frees test_mode as well as scan_en;
clock nets over eight loads are split; repair margins of 20% at global
route; 0.25 ns of scan-mode hold margin; 7 um top-metal straps. The
extra DRC rules are left out, as at a release of over 10,000 cells.
Still open: the dot-product path, the density of Metal2 and Metal3 in
the windows over the SRAMs and the pad ring, and the current density of
the Metal5 stripe ends and Metal1 rails.
