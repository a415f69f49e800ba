# ERLCORR

ERLCORR is the correlator and calibration chip of a 12-receiver L-band
synthetic-aperture radiometer. It captures 2-bit I and Q samples of every
receiver at 44.44 MS/s, forms the 66 complex cross products and 12 total
powers of each sample, accumulates them by calibration phase in eight
two-port SRAM banks, solves once per frame for the complex gain of each
receiver, corrects the sky visibilities and sends the frame on a 4-bit
source-synchronous port. It drives the receivers' Walsh sync and noise
controls and is configured over SPI. The chip is one flat level in IHP
SG13G2 at 133.3 MHz with 10 SRAMs and a 64-pad ring.

![Routed chip, run r26](doc/routed.png)

The design specification (`doc/spec.rst`) holds the units, the solver
arithmetic, the floorplan, clocking and power grid; the interface
specification (`doc/interface.rst`) holds pins, registers and the output
frame; the review table is in `doc/design_review.rst` and the run records
in `runs/`.

## Status

The chip is routed, filled and streamed with its pad ring, bond pads and
seal ring, and a whole sign-off run has been made on it. It is **not
signed off**: setup timing, electrical limits, static drop, supply current
density, clock skew and metal density still miss, and each miss stands in
`signoff/pending` with its figure and cause.

The table below gives run r24, the last whole sign-off with routing
clean. The fixes of its misses have landed since (a9b5f40 to 7d800ca) and
run r26 built them from synthesis to a whole sign-off (`runs/r26.rst`),
which ends `SIGNOFF FAIL`. It meets what r24 missed in static drop (VDD
0.941%, VSS 0.857%), metal density, rx_clk port skew, clock-pin slew and
clk insertion delay (2.518 ns), and improves clk skew (0.626 ns against
1.156) and the electrical misses (15 slew and 2 capacitance pins against
101 and 25). Its ECO stage left 293 clock nets open, which fails routing,
LVS and parasitics, and setup misses by 1.612 ns on 48 endpoints.
`signoff/pending` and `runs/signoff.csv` hold r26's misses and figures.
Run r25 tried timing- and routability-driven placement, whose global
route did not converge (`runs/r25.rst`).

Since r26 (85f1ebe to 24db8f6): the ECO stage routes every clock trunk
afresh, which on r26's routed database left 0 open nets and no routing
marker (293 opens before); each bank channel is an exclusive region of
the cells that serve its banks, which on r26's netlist took the
global-route WNS from -2.516 to -0.463 ns but TNS from -8.3 to -184 ns
(`runs/r26_trials.rst`); the solver's selects are one-hot in the RTL and
its state is kept binary, so the rtl check proves every register of the
synthesized netlist; Metal4 links over the rows above the bank block
bring current density on r26's layout to 0.915 of the derated limit; the
scan outputs of the rx_clk and spi_sclk chains are timed against their
own clocks. Run r27, the release run, builds them from a clean checkout
(`runs/r27.rst`).

RTL freeze is declared at commit c5cf299. Later RTL changes need a reason
from a report, a review or a failing test. One such change was made at
a9b5f40, because run r24 missed setup at the slow corner by 1.330 ns on
57 endpoints, all in the gain solver: the dot-product unit now forms its
products as Booth rows in carry-save form and adds them in a stage of
their own, and the solver's operand, gain-array and accumulator selects
are decoded one cycle ahead into registers. Latency, frame contents and
the solve length (22,218 cycles) are unchanged. Other commits after the
freeze change the testbench, the flow, the constraints and the sign-off
configuration only.

Targets against measured results are given in the following table. Each
figure names its run. Run r24 is the committed flow (stages of 8711dc4,
sign-off configuration of 2fbc4cb); r23 is the run before it. Both are
described in `runs/`.

| Target                                        | Limit              | Measured                                | Run, commit                      |
|-----------------------------------------------|--------------------|-----------------------------------------|----------------------------------|
| Testbench in sign-off (12 runs) | every run passes | 17 of 17 items | r24 |
| Solver cycles, 16 iterations and correction   | 30,000             | 22,218                                  | test=workload, CI, e39579b       |
| Dropped samples in the workload               | 0                  | 0                                       | test=workload, CI, e39579b       |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | CI, e39579b (r24: 28 of 30, 17 of 20) |
| Line and branch coverage                      | 90%, 90%           | 99.7%, 98.5%                            | signoff coverage, CI, e39579b    |
| Gate-level runs, synthesized and final | every run passes | 24 of 24 items | r24 |
| Logic cells after synthesis                   | about 30,000       | 42,025                                  | r00, ce94eda                     |
| Die side, core-limited                        | square             | 2,510 um (core 1,723.68 um)             | r16, 2abbba8                     |
| Utilization, final, fill left out | 56% at the start | 70.3% | r24 |
| Setup WNS, slow_1p08V_125C, func | 0 ns | **-1.330 ns** (57 endpoints, solver) | r24 |
| Hold, all corners, func | 0 ns | +0.094 ns at fast | r24 |
| Scan mode setup and hold | 0 ns | +0.436 ns setup, **-0.125 ns** hold | r24 |
| Clock skew, clk, slow corner | 0.6 ns | **1.156 ns** | scripts/clock_tree.tcl, r24 |
| Insertion delay, clk, from the pad | 3.5 ns | **3.573 ns** | scripts/clock_tree.tcl, r24 |
| Clock trunks at twice width and spacing | every trunk wire | **854 of 1,132** nets tapered | scripts/clock_tree.tcl, r24 |
| Power in the workload's peak window, typical | none | 119.6 mW | r24 |
| Static drop at the workload's peak | 1.6% per rail | **VDD 1.632%**, VSS within | r24 |
| Supply current density at 1.25 times the peak | 60% of the LEF's | **7 VDD, 2 VSS** segments over | scripts/current_density.py, r24 |
| DRC, kit main rules and density | no marker | **M2.j, M2Fil.h, M3Fil.h** (13) | r24 |
| LVS | clean | 24 of 24 items | r24 |
| Antenna, routing rules, opens and shorts | none | 0 of each | r24 |
| Scan flush through all eight chains | every bit | 8 chains, 0 wrong bits | scripts/scan_flush.py, r24 |
| Control outputs known after reset | no X or Z | 12 outputs known | scripts/reset_x.py, r24 |
| Pad sides and order, floorplan and scan | as specified | passed | scripts/check_floorplan.tcl, r24 |
| CI from a clean clone, empty HOME             | 180 min, aim 20    | passed in 9 min 19 s                    | .ci/run, e39579b                 |

## Test command

    make ci

`make ci` runs `signoff run signoff/erlcorr.toml --only
lock,design,bench,mutants,coverage`, then the flow to a legal placement
(`make ci-flow`) with the early sign-off, the floorplan check and the
floorplan check's failing case. `.ci/run` installs what it needs and calls
it.

`make signoff` builds every stage to the filled GDS (`make gds`), runs the
whole sign-off and then the project's own checks (`make checks`): clock
skew, insertion delay and trunk widths, supply current density, the
bonding list, the feed points, the scan flush, the four-state reset
simulation and the final floorplan check, each with a case that must
fail. `make views` writes the hand-off views into `build/views`. They are
listed in the following table.

| View                                      | File                                   | Command                                 |
|-------------------------------------------|----------------------------------------|-----------------------------------------|
| GDS with pads, seal ring and fill         | `erlcorr.gds`                          | `make gds`, copied by `make views`      |
| Chip LEF (outline and bond pads)          | `erlcorr.lef`                          | `make views`                            |
| Liberty, one session per corner           | `erlcorr_{slow,typ,fast}.lib`          | `make views`                            |
| Netlist without physical cells            | `erlcorr.v`                            | `make views`                            |
| Netlist with physical cells and supplies  | `erlcorr_physical.v`                   | `make views`                            |
| SPEF per corner                           | `erlcorr_{slow,typ,fast}.spef`         | `make views`                            |
| SDC per mode                              | `erlcorr_func.sdc`, `erlcorr_scan.sdc` | `make views`                            |
| Bonding list                              | `bonding_list.csv`                     | `make bonding-list`                     |
| Power by rail and unit                    | `reports/power.rpt`                    | `make power-report`, after `make signoff` |
| Static drop per rail                      | `reports/VDD.log`, `VSS.log`, `*.csv`  | `make signoff`, copied by `make views`  |
| Supply current density                    | `reports/current_density.rpt`          | `make views`                            |

The package and board view of the chip is in `doc/integration.rst`.

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d).
The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang reader, Verilator, Icarus, KLayout with its Python
module and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result
and is never committed; every stage is rebuilt from the committed files.

## Open items

The whole sign-off of run r24, repeated with its own pending rows and
recorded figures, ends `SIGNOFF OPEN`: 25 checks pass, and ir, drc,
slack, clocks and electrical are open. Each open item has its figure and
cause in `signoff/pending` and in `runs/r24.rst`:

- Setup at the slow corner misses by 1.330 ns on 57 endpoints, all in the
  solver's dot-product unit and the multiplexers that feed it. Weak gates
  drive 0.2 pF nets there once routed, about 1 ns worse than the
  estimates before detailed routing. Scan capture misses hold by 0.125 ns
  on rx_data[20].
- Electrical limits: long nets from weak drivers, the frame buffer's SRAM
  outputs and the bank SRAMs' address pins at typical and fast, and four
  gated clock roots of the array with 16 loads that the clock stage's
  fanout split did not reach.
- Clocks: the six falling-edge scan input registers arrive 0.7 ns after
  the other registers and set clk skew (1.156 ns) and insertion delay
  (3.573 ns); the rx_clk port registers spread 0.691 ns against 0.675 ns;
  two clock pins see 244 ps of slew. The router tapers the trunk rule to
  the default width at pin access on 854 trunk nets.
- Static drop on VDD is 1.632% against 1.6% with 7 um top-metal straps,
  so the rest lies below the straps. At 1.25 times the peak, 7 VDD
  segments exceed 60% of the LEF's current limit (worst a buffer's Metal1
  supply pin, 1.36, and the Metal5 stripe ends at the core ring, 1.26) and
  2 VSS segments at one cell's pin reach it (1.00).
- Metal2 density misses its global 35% and its 25% in nine 800 um
  windows, and Metal3 in three, because the pad ring and the SRAMs take no
  fill on those layers.
- Run r26 (`runs/r26.rst`, `signoff/pending`) is the latest whole
  sign-off of the committed flow. Its new misses are 293 clock nets left
  open by the ECO stage, clock-net spacing and minimum-area markers, one
  TopMetal2 spacing marker where a strap meets the ring, 1,081 registers
  whose next state the rtl check finds different from the RTL (not read
  yet), and the spi_sclk chain end, which moved to u_spi.write_data[15].
  The items below are r24's, with what r26 gave where it measured them.
- Fixes landed after r24, measured in r26 where it says so: the solver's carry-save products and
  registered selects, parasitic estimates within 0.1 ns of r24's
  extraction (`runs/r24_paths.rst`),
  buffers at the single-port SRAM outputs, a typical corner in repair,
  one inverter per falling-edge clock group moved up its tree with all
  three clocks balanced (skew 0.426 ns and insertion 3.008 ns at the
  clock stage on r24's placement), the scan hold margin on rx_data alone,
  the power grid with row-end Metal4 pairs and straps carried to the ring
  (VDD 0.878% and worst wire 1.015 on r24's layout with the grid
  rebuilt), decap before detailed routing, and fill that met every
  density rule on r24's layout.
- The ECO stage now repairs a changed routed database: on r24's it took
  WNS from -1.330 to -0.850 ns in its own extraction and routed to 0
  violations, but TNS grew from -21.1 to -42.3 ns and one hold endpoint
  missed by 0.4 ps (`runs/r24_eco.rst`).
- The router narrows the trunk rule at pin access: on r24, 1,465 tapers
  lie inside the pins' cells (longest 2.64 um) and 421 Metal2 segments
  of 0.20 um reach up to 3.8 um beyond them, which the clock-tree check
  fails. No routing fix has been tried yet.
- The lock check reports N/A in a checkout that has no sibling folder
  with the locked limits.
- Five mutants survive in r23 and r24 (28 of 30 and 17 of 20 caught).
  Each was traced pin by pin, with and without the mutant, through the
  testbench runs that reach it and through soft and chip resets at many
  cycles around frame boundaries; no pin differed for 15, 93 and 95.
  The divider's count after a clear (15) is reloaded by every division
  start before its quotient is used. The floor compare's bit 5 (25) is
  equivalent, since a 16-bit x is at most 63 exactly when bit 15 is set or
  bits 14 to 6 are clear. A one-cycle soft-reset pulse (93) clears every
  state in its first cycle, and the pulse length of 135 ns (interface
  specification, section 5.2) can be seen only in CTRL.SRST, which a read
  under section 4.1 samples after the pulse has ended. The frame-boundary
  flag (95) is reloaded before it is first read after a reset. The drain
  start (104) moves out_frame and STATUS.IDLE by four cycles, a latency
  that sections 3.3, 6.1 and 6.2 leave free. With the solver change of
  a9b5f40 the draw differs: 29 of 30 and 17 of 20 are caught, and the
  same mutations of the divider, soft reset, frame flag and drain start
  survive as 15, 94, 96 and 106 (CI on 6ac1d86).