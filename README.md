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

![Routed chip, run r48](doc/routed.png)

The design specification (`doc/spec.rst`) holds the units, the solver
arithmetic, the floorplan, clocking and power grid; the interface
specification (`doc/interface.rst`) holds pins, registers and the output
frame; the review table is in `doc/design_review.rst` and the run records
in `runs/`.

## Status

Release 1.4 is commit 563f31c, tagged `release-1.4`, and its layout is
run r48 (`runs/r48.rst`): one `make signoff` and one `make views` on a
clean clone of that commit with an empty build folder. Sign-off ended
`SIGNOFF PASS erlcorr: 29 passed; not applicable: lock, frozen, levels,
faults, record`. The project's own checks ran in the same `make signoff`
and pass except two listed misses (`signoff/pending`): the clock-tree
script reads 96 narrow trunk segments outside the pins' cells, and the
floorplan check reads supply straps on Metal4. The design is therefore
not signed off. The current-density script could not run in that
`make signoff` for want of SciPy on the machine. Once SciPy was
installed it passed in the `make views` that followed and in a second
`make -k checks` on the same database, which gave the same verdicts for
every other check. The release is handed over from this database with
those misses listed, and the table below, the views and the picture are
from r48.

Release 1.4 differs from release 1.3 (commit 6ed50ef, run r47) in the
core ring, whose two TopMetal2 sides stand 5 um apart to meet the kit's
rule TM2.bR, and in the project's check of that rule on the final GDS
(`scripts/wide_space.py`). The final netlist is that of release 1.3,
and every timing figure is the same.

Release 1.2 differs from release 1.1 (commit d42e431, run r35) in the
following ways. The sequencer records `STATUS.ALIGN` over the whole
frame (f968c99), since release 1.1 lets a frame read valid when `WALSH`
is written inside it after a slip. Each corner's hand-off SPEF is
sign-off's own, and each Liberty model is written from it. The rx_data
crossing entry holds to func mode and the six clk scan input registers,
and each of rx_data[7:0] is bounded to its own chain heads only. The
clock-tree script reads the platform's Liberty, as sign-off does, and
the floorplan check holds the supply layers. The flow's hold repair at
global routing, its ECO and its clock-copy stage are new (design
specification, section 10). Release 1.0 (commit fc2be62, run r27) ended
`SIGNOFF FAIL`.

Every ECO of this layout is a stage of the Makefile. No ECO script or
metal-change patch is kept outside the build.

The run records are in `runs/`. r48 built release 1.4, r47 release 1.3
and r46 release 1.2, whose two faults r45 found. r41 to r44 led to the
hold handling of the global-routing and ECO stages, r36 to r40 stopped
in or after global routing, r35 built release 1.1, r34 was the first
whole run of one commit from an empty build folder, and r27 built
release 1.0.

RTL freeze is declared at commit c5cf299. Later RTL changes need a reason
from a report, a review or a failing test. Four were made, and none
changes a frame word or the latency at the ports except where stated:

| Commit  | Change                                                            | Reason                                                    |
|---------|-------------------------------------------------------------------|-----------------------------------------------------------|
| a9b5f40 | Booth rows in carry-save form for the dot products, selects decoded a cycle ahead | r24 missed setup by 1.330 ns at slow in the solver |
| 85f1ebe | one-hot selects in the RTL, binary solver state                   | r26's rtl check left 1,081 registers unproved             |
| 62e72d7 | floor compare registered (solve 22,234 cycles), a write address copy per bank pair | r27 missed setup by 0.275 ns and the banks' input slew |
| f968c99 | `STATUS.ALIGN` recorded over the whole frame                      | the walsh test's frame after a slip read valid            |

Other commits after the freeze change the testbench, the flow, the
constraints and the sign-off configuration only.

Targets against measured results are given in the following table. Each
figure names its run.

| Target                                        | Limit              | Measured                                | Run                              |
|-----------------------------------------------|--------------------|-----------------------------------------|----------------------------------|
| Sign-off, whole run                           | SIGNOFF PASS       | SIGNOFF PASS, 29 checks                 | r48, 563f31c                     |
| Testbench in sign-off (12 runs)               | every run passes   | 17 of 17 items                          | r48                              |
| Solver cycles, 16 iterations and correction   | 30,000             | 22,234 from the last dump to out_frame  | test=workload, r48               |
| Dropped samples in the workload               | 0                  | 0                                       | test=workload, r48               |
| Mutants caught                                | 26 of 30, 14 of 20 | 29 of 30, 17 of 20                      | r48                              |
| Line and branch coverage                      | 90%, 90%           | 99.8%, 98.6%                            | coverage check, r48              |
| Gate-level runs, synthesized and final        | every run passes   | 24 of 24 items                          | r48                              |
| Netlist against RTL, register by register     | every register     | proved                                  | rtl check, r48                   |
| Logic cells after synthesis                   | about 30,000       | 37,200                                  | size check, r48                  |
| Die side, core-limited                        | square             | 2,510 um (core 1,723.68 um)             | r48                              |
| Utilization, final, fill left out             | 56% at the start   | 69.0%                                   | scripts/check_floorplan.tcl, r48 |
| Setup WNS, slow_1p08V_125C, func              | 0 ns               | +0.102 ns                               | r48                              |
| Setup, typical and fast, func                 | 0 ns               | +1.250 ns, +1.666 ns                    | r48                              |
| Hold, all corners, func                       | 0 ns               | +0.054 ns at fast                       | r48                              |
| Scan mode setup and hold                      | 0 ns               | +0.626 ns setup, +0.054 ns hold         | r48                              |
| Slew, capacitance, fanout, every corner       | Liberty limits     | met                                     | electrical check, r48            |
| Clock-pin slew, typical                       | 150 ps             | met                                     | clocks check, r48                |
| Clock skew, clk, slow corner                  | 0.6 ns             | 0.556 ns                                | scripts/clock_tree.tcl, r48      |
| Insertion delay, clk, from the pad            | 3.5 ns             | 3.060 ns                                | scripts/clock_tree.tcl, r48      |
| Clock trunks at twice width and spacing       | every trunk wire   | **96** narrow segments outside pin cells | scripts/clock_tree.tcl, r48     |
| Power in the workload's peak window, typical  | none               | 117.3 mW                                | power check, r48                 |
| Static drop at the workload's peak            | 1.6% per rail      | VDD 0.784%, VSS 0.758%                  | ir check, r48                    |
| Supply current density at 1.25 times the peak | 60% of the LEF's   | 0.674 (VDD, Metal5); Metal1 rail 0.408, via 0.285, pin finger 0.657 | scripts/current_density.py, r48 |
| DRC, kit main rules and density               | no marker          | 0                                       | r48                              |
| TopMetal2 space beside lines over 5 um (TM2.bR) | 5 um over runs above 50 um | 0 spaces under it               | scripts/wide_space.py, r48       |
| LVS                                           | clean              | clean                                   | r48                              |
| Routing: opens, shorts, rules                 | none               | 0 of each                               | r48                              |
| Antenna                                       | ratio 200          | 0 nets over                             | r48                              |
| Scan flush through all eight chains           | every bit          | 8 chains, 0 wrong bits                  | scripts/scan_flush.py, r48       |
| Control outputs known after reset             | no X or Z          | 12 outputs known                        | scripts/reset_x.py, r48          |
| Pad sides and order, floorplan and scan       | as specified       | passed                                  | scripts/check_floorplan.tcl, r48 |
| Supply on Metal5 and both top metals only     | as required        | **Metal4 straps**: 143 shapes (33.2 mm) on VDD, 145 (33.6 mm) on VSS | scripts/check_floorplan.tcl, r48 |
| Bonding list against the pad table            | 64 pads            | 64, as specified                        | scripts/bonding_list.tcl, r48    |
| CI from a clean clone, empty HOME             | 180 min, aim 20    | passed in 13 min 9 s, 8 threads         | .ci/run, 563f31c                 |

## Test command

    make ci

`make ci` runs `signoff run signoff/erlcorr.toml --only
lock,design,bench,mutants,coverage`, the current-density hand case and
its failing variants, then the flow to a legal placement
(`make ci-flow`) with the early sign-off, the floorplan check and the
floorplan check's failing case. `.ci/run` installs what it needs and calls
it.

`make signoff` builds every stage to the filled GDS (`make gds`), runs the
whole sign-off and then the project's own checks (`make checks`): clock
skew, insertion delay and trunk widths, supply current density, the
bonding list, the feed points, the scan flush, the four-state reset
simulation, the final floorplan check and the TopMetal2 space beside
wide lines, each with a case that must fail.
`SIGNOFF_FLAGS=--record` records the run's figures in
`runs/signoff.csv`. `make views` writes the hand-off views into `build/views`. They are
listed in the following table.

| View                                      | File                                   | Command                                 |
|-------------------------------------------|----------------------------------------|-----------------------------------------|
| GDS with pads, seal ring and fill         | `erlcorr.gds`                          | `make gds`, copied by `make views`      |
| Chip LEF (outline and bond pads)          | `erlcorr.lef`                          | `make views`                            |
| Liberty, one session per corner           | `erlcorr_{slow,typ,fast}.lib`          | `make views`, from the corner's SPEF    |
| Netlist without physical cells            | `erlcorr.v`                            | `make views`                            |
| Netlist with physical cells and supplies  | `erlcorr_physical.v`                   | `make views`                            |
| SPEF per corner, sign-off's own           | `erlcorr_{slow,typ,fast}.spef`         | `make signoff`, copied by `make views`  |
| SDC per mode                              | `erlcorr_func.sdc`, `erlcorr_scan.sdc` | `make views`                            |
| Bonding list                              | `bonding_list.csv`                     | `make bonding-list`                     |
| Power by rail and unit                    | `reports/power.rpt`                    | `make power-report`, after `make signoff` |
| Static drop per rail                      | `reports/VDD.log`, `VSS.log`, `*.csv`  | `make signoff`, copied by `make views`  |
| Supply current density                    | `reports/current_density.rpt`          | `make current-density`, copied by `make views` |
| Setup and hold margin at each port        | `reports/port_margins.rpt`             | `make port-margins`, run by `make views` |

The package and board view of the chip is in `doc/integration.rst`.

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d).
The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang reader, Verilator, Icarus, KLayout with its Python
module and the IHP SG13G2 kit in `$PDK_ROOT`. The current-density solve
runs under `/usr/bin/python3` and imports NumPy and SciPy, from the Debian
packages `python3-numpy` and `python3-scipy`, which `.ci/run` installs.
`build/` holds every result and is never committed; every stage is
rebuilt from the committed files.

## Open items

The misses, with their figures and causes, stand in `signoff/pending`:

- The supply grid has Metal4 straps (143 shapes, 33.2 mm, on VDD and
  145, 33.6 mm, on VSS, counted on r37's power-grid database), where the
  requirement allows the supply only on Metal5 and the two top metals.
  The rails are horizontal like Metal5 and reach it through those
  straps, because stacks from Metal1 to TopMetal1 collided with the
  Metal5 stripes and left rows open. A grid without them has not been
  built. `scripts/check_floorplan.tcl` holds the supply to the listed
  layers.
- The router narrows the trunk rule at every pin. In r48, 96 Metal2
  stubs stay narrow outside the pins' cells after the final stage has
  widened 304 others. The rest have a signal route on the next track, a
  via pad of their own net beside them or a pad cell around them. One
  access point per pin stopped the router (DRT-1231), and rerouting the
  neighbours of widened stubs made the router taper the trunks again.
  The class stays open after these three attempts (`runs/r33.rst`).
- Sign-off's static drop rests on the IR solver's network, whose cell
  terminals bridge the rails. In the current-density network, where the
  rails carry that current, the drop is 14.25 mV (1.19%) on VDD and
  14.04 mV (1.17%) on VSS, also within 1.6%. The script prints it and
  does not judge it.
- The current-density script splits each cell's current over its pin's
  nodes by position along the cell, and judges a pin finger at its whole
  cell's current. The split was not compared with a transistor-level
  extraction of any cell.
- The lock check reports N/A in a checkout that has no sibling folder
  with the locked limits.
- Survivors of the mutants check in r48: 15, 94, 96 and 106. The
  command proved mutant 107 equivalent in r46 and r48, and in r47 its
  proof stopped without a verdict and 107 survived, for a cause not
  found (`runs/r47.rst`). The divider's count after a clear (15) is
  reloaded by every division start before its quotient is used. A one-cycle soft-reset pulse (94) clears
  every state in its first cycle, and the pulse length of 135 ns
  (interface specification, section 5.2) can be seen only in CTRL.SRST,
  which a read under section 4.1 samples after the pulse has ended. The
  frame-boundary flag (96) is reloaded before it is first read after a
  reset. The drain start (106) moves out_frame and STATUS.IDLE by four
  cycles, a latency that sections 3.3, 6.1 and 6.2 leave free. These
  were traced pin by pin through the testbench runs that reach them and
  through soft and chip resets at many cycles around frame boundaries,
  and no pin differed for 15, 94 and 96. The soft reset's clear of the
  frame's BLANK_DUMPS copy (107) is read only while a run is active, and
  every run start loads it again, so no pin should differ; this rests on
  reading the RTL, not on a pin-by-pin trace.
- Sign-off's DRC runs the kit's KLayout deck, whose rule TM2.bR misses
  two TopMetal2 lines wider than 5 um side by side (the first miss of
  `tests/cases/wide_space_lines.py`). `scripts/wide_space.py` checks
  that rule on the final GDS and reads no miss in r48. The kit's other
  recommended rules are left to sign-off's DRC alone.
