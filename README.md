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

![Routed chip, run r35](doc/routed.png)

The design specification (`doc/spec.rst`) holds the units, the solver
arithmetic, the floorplan, clocking and power grid; the interface
specification (`doc/interface.rst`) holds pins, registers and the output
frame; the review table is in `doc/design_review.rst` and the run records
in `runs/`.

## Status

Release 1.1 is commit d42e431, tagged `release-1.1`, built by run r35
(`runs/r35.rst`): a clean clone of that commit with an empty build folder
ran `make signoff` and then `make views`, without a change. Sign-off
ended `SIGNOFF PASS erlcorr: 30 passed; not applicable: lock, frozen,
levels, faults`: setup and hold at every corner in both modes, electrical
limits, clocks, IR drop, routing, antennas, DRC and LVS pass. The
project's own scripts pass except the clock-tree script, which reads 103
narrow trunk segments outside the pins' cells, a class that three
attempts have missed (`signoff/pending`). The design is therefore not
signed off: the command's checks pass, and the trunk-width target is
missed. The release is handed over from this database with that miss
listed. The table below, the views and the picture are from r35.

The supply current density is measured on the IR solver's network with
each cell's current drawn at its own pin. The solver's terminal links,
which bridged the rail under every cell, are left out, so the Metal1
rails carry the current that they carry in the layout. Every supply wire
and via is within 0.676 of 60% of the LEF limit, and the worst Metal1 rail
reads 0.496 (design specification, section 9).

The commits after release 1.1, from f968c99, record the frame
flag ALIGN over the whole frame (release 1.1 lets a frame read valid
when `WALSH` is written inside it after a slip), write each corner's
hand-off SPEF and Liberty from sign-off's own parasitics (release 1.1's
came from one nominal extraction), hold the rx_data crossing entry to
func mode and the six clk scan input registers, read the platform's
Liberty in the clock-tree check, hold the supply layers in the floorplan
check, and run the global-routing stage's hold repair on placement
estimates. Their layout is not signed off. Runs r36 to r39 stopped in or
after global routing (`runs/r36.rst` to `runs/r38.rst`), r40
(`runs/r40.rst`) did not finish detailed routing, and r41
(`runs/r41.rst`) was stopped in the ECO stage, whose incremental global
routing did not end around 592 new hold delay cells. Since then the
global-routing stage repairs hold with the global routes' hold gaps and
setup once more after it (r42, r43), and the ECO repairs hold only below
0.05 ns (c8cde0d to b2cedc3). Run r43 (`runs/r43.rst`) routed, and its
sign-off ended `SIGNOFF FAIL` on scan-mode hold (-0.057 ns), two bank
address slews, one clock net's fanout (14) and a crossing that the check
misreads. The scan pass of the ECO, the clock-copy stage and a tool row
for the crossing follow it (25cab40 to ed99a1d). Run r44
(`runs/r44.rst`) ran the scan pass on r43's ECO database (scan-mode
hold +0.052 ns at the fast corner and no slew miss on the ECO's
extraction) and the session ended in its clock-copy stage, before
sign-off. No
figure of the table comes from these commits.

Release 1.0 (commit fc2be62, tagged `release-1.0`, run r27,
`runs/r27.rst`) ended `SIGNOFF FAIL` and is not signed off. Setup missed
by 0.275 ns at the slow corner on 373 endpoints, scan-mode hold by
0.148 ns on 76 endpoints, one clock pin's slew was 208 ps against
150 ps, eight SRAM address pins were over their slew limit at the slow
corner and one clock net broke the antenna ratio. Its rtl, crossings,
routing, drc, lvs and parasitics checks failed on stale rows of
`signoff/pending`, and its record check on figures that had moved.

RTL freeze is declared at commit c5cf299. Later RTL changes need a reason
from a report, a review or a failing test. Four were made. At a9b5f40,
because run r24 missed setup at the slow corner by 1.330 ns on 57
endpoints, all in the gain solver, the dot-product unit forms its
products as Booth rows in carry-save form and adds them in a stage of
their own, and the solver's operand, gain-array and accumulator selects
are decoded one cycle ahead into registers. At 85f1ebe, because the rtl
check of run r26 found 1,081 registers unproved after synthesis had
recoded the solver's selects and state one-hot under their RTL names, the
selects are one-hot in the RTL and the state keeps its binary code.
Latency, frame contents and the solve length (22,218 cycles) are
unchanged by both. At 62e72d7, because run r27 missed setup at the slow
corner by 0.275 ns on 373 endpoints, all from the registered stored gain
through its floor compare into the fill selects of both gain arrays, the
floor compare is registered on its own and each iteration end takes one
cycle more, so the solve takes 22,234 cycles; the frame contents are
unchanged. In the same commit, because the write address shared by all
eight accumulator banks missed the banks' input slew limit on banks 0
and 1 in r27, each pair of banks gets its own copy of the write address
register. At f968c99, because the testbench's walsh run failed on a frame
that held samples taken after a slip and before the host rewrote
`WALSH` (frame 2 flags 0x000 where 0x004 is expected), the sequencer
records `STATUS.ALIGN` over the whole frame; latency and the other frame
words are unchanged. Other commits after the freeze change the
testbench, the flow, the constraints and the sign-off configuration only.

Targets against measured results are given in the following table. Each
figure names its run.

| Target                                        | Limit              | Measured                                | Run, commit                      |
|-----------------------------------------------|--------------------|-----------------------------------------|----------------------------------|
| Sign-off, whole run                           | SIGNOFF PASS       | SIGNOFF PASS, 30 checks                 | r35, d42e431                     |
| Testbench in sign-off (12 runs)               | every run passes   | 17 of 17 items                          | r35, d42e431                     |
| Solver cycles, 16 iterations and correction   | 30,000             | 22,073 in word 8; 22,234 from the last dump to out_frame | test=workload, r35 and ca4e7e3 |
| Dropped samples in the workload               | 0                  | 0                                       | test=workload, r35               |
| Mutants caught                                | 26 of 30, 14 of 20 | 29 of 30, 17 of 20                      | r35                              |
| Line and branch coverage                      | 90%, 90%           | 99.8%, 98.6%                            | r35                              |
| Gate-level runs, synthesized and final        | every run passes   | 24 of 24 items                          | r35                              |
| Netlist against RTL, register by register     | every register     | proved                                  | rtl check, r35                   |
| Logic cells after synthesis                   | about 30,000       | 37,311 (37,369 with ties)               | r35                              |
| Die side, core-limited                        | square             | 2,510 um (core 1,723.68 um)             | r35                              |
| Utilization, final, fill left out             | 56% at the start   | 68.9%                                   | r35                              |
| Setup WNS, slow_1p08V_125C, func              | 0 ns               | +0.151 ns                               | r35                              |
| Setup, typical and fast, func                 | 0 ns               | +1.203 ns, +1.638 ns                    | r35                              |
| Hold, all corners, func                       | 0 ns               | +0.091 ns at fast                       | r35                              |
| Scan mode setup and hold                      | 0 ns               | +0.571 ns setup, +0.041 ns hold         | r35                              |
| Slew, capacitance, fanout, every corner       | Liberty limits     | met                                     | r35                              |
| Clock-pin slew, typical                       | 150 ps             | met, 53 ps at the worst register pin    | r35                              |
| Clock skew, clk, slow corner                  | 0.6 ns             | 0.593 ns                                | scripts/clock_tree.tcl, r35      |
| Insertion delay, clk, from the pad            | 3.5 ns             | 2.956 ns                                | scripts/clock_tree.tcl, r35      |
| Clock trunks at twice width and spacing       | every trunk wire   | **103** narrow segments outside pin cells | scripts/clock_tree.tcl, r35    |
| Power in the workload's peak window, typical  | none               | 117.6 mW                                | r35                              |
| Static drop at the workload's peak            | 1.6% per rail      | VDD 0.784%, VSS 0.799%                  | r35                              |
| Supply current density at 1.25 times the peak | 60% of the LEF's   | 0.676 (VDD, Metal5); Metal1 rail 0.496, via 0.298, pin finger 0.576 | scripts/current_density.py, r35 |
| DRC, kit main rules and density               | no marker          | 0                                       | r35                              |
| LVS                                           | clean              | clean                                   | r35                              |
| Routing: opens, shorts, rules                 | none               | 0 of each                               | r35                              |
| Antenna                                       | ratio 200          | 0 nets over                             | r35                              |
| Scan flush through all eight chains           | every bit          | 8 chains, 0 wrong bits                  | scripts/scan_flush.py, r35       |
| Control outputs known after reset             | no X or Z          | 12 outputs known                        | scripts/reset_x.py, r35          |
| Pad sides and order, floorplan and scan       | as specified       | passed                                  | scripts/check_floorplan.tcl, r35 |
| Supply on Metal5 and both top metals only    | as required        | **Metal4 straps**: 143 shapes (33.2 mm) on VDD, 145 (33.6 mm) on VSS | scripts/check_floorplan.tcl, r37 power grid |
| Bonding list against the pad table            | 64 pads            | 64, as specified                        | scripts/bonding_list.tcl, r35    |
| CI from a clean clone, empty HOME             | 180 min, aim 20    | passed in 24 min 29 s, 8 threads        | .ci/run, f751c82                 |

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
simulation, the rx_clk timing of the receiver pins and the final
floorplan check, each with a case that must fail.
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

The open items, with the figures and causes of the misses in
`signoff/pending` and `runs/r33.rst`:

- The supply grid has Metal4 straps (143 shapes, 33.2 mm, on VDD and
  145, 33.6 mm, on VSS, counted on r37's power-grid database), where the requirement allows the supply only on
  Metal5 and the two top metals. The rails are horizontal like Metal5 and
  reach it through those straps, because stacks from Metal1 to TopMetal1
  collided with the Metal5 stripes and left rows open. A grid without
  them has not been built. `scripts/check_floorplan.tcl` holds the supply
  to the listed layers.
- The router narrows the trunk rule at every pin, and 103 Metal2 stubs
  stay narrow outside the pins' cells after the final stage has widened
  316 others (422 in r31). The rest have a signal route on the next
  track, a via pad of their own net beside them or a pad cell around
  them. One access point per pin stopped the router (DRT-1231), and
  rerouting the neighbours of widened stubs made the router taper the
  trunks again (285). The class stays open after these three attempts.
- Sign-off's static drop (0.784% and 0.799%) rests on the IR solver's
  network, whose cell terminals bridge the rails. In the current-density
  network, where the rails carry that current, the drop is 1.19% on VDD
  and 1.27% on VSS, also within 1.6%. The script prints it and does not
  judge it.
- The current-density script splits each cell's current over its pin's
  nodes by position along the cell, and judges a pin finger at its whole
  cell's current. The split was not compared with a transistor-level
  extraction of any cell.
- clk skew meets its limit by 7 ps (0.593 ns), against the aim of 0.5 ns.
- The lock check reports N/A in a checkout that has no sibling folder
  with the locked limits.
- Four mutants survive in r35 (29 of 30 and 17 of 20 caught). The
  divider's count after a clear (15) is reloaded by every division start
  before its quotient is used. A one-cycle soft-reset pulse (94) clears
  every state in its first cycle, and the pulse length of 135 ns
  (interface specification, section 5.2) can be seen only in CTRL.SRST,
  which a read under section 4.1 samples after the pulse has ended. The
  frame-boundary flag (96) is reloaded before it is first read after a
  reset. The drain start (106) moves out_frame and STATUS.IDLE by four
  cycles, a latency that sections 3.3, 6.1 and 6.2 leave free. These were
  traced pin by pin, with and without the mutant, through the testbench
  runs that reach them and through soft and chip resets at many cycles
  around frame boundaries; no pin differed for 15, 94 and 96. Survivor
  107 of r27 (the soft reset's clear of the frame's BLANK_DUMPS copy held
  off) was classed equivalent by the mutants check on 907b5f9. After the
  ALIGN mend the check set it aside on ca4e7e3 and reported it as a
  survivor on 56a0044. The frame's BLANK_DUMPS copy is read only while a
  run is active, and every run start loads it again, so no pin should
  differ; this rests on reading the RTL, not on a pin-by-pin trace. The floor compare's bit 5 (25 in earlier draws) is equivalent, since a 16-bit x
  is at most 63 exactly when bit 15 is set or bits 14 to 6 are clear.
- The layout of the commits after release 1.1 is open. In r41, 726
  endpoints were under the ECO's hold margin of 0.10 ns on extraction,
  720 of them shadow registers behind the correlator's clock gates, and
  the ECO's incremental global routing did not end around its 592 delay
  cells (`runs/r41.rst`). With the global routes' hold gaps in the
  global-routing stage, r43's ECO read +0.064 ns of hold and added no
  delay cell (`runs/r43.rst`), and its sign-off failed on the items that
  the scan pass of the ECO, the clock-copy stage and the crossing's tool
  row address.
- Tool item: on r43 the crossing check reads `rx_data[10]` as
  asynchronous into its rx_clk capture register, while timing starts
  both of its paths at rx_clk with the pin's input delays, as on the
  other 23 pins. It is listed in `signoff/pending` with a reason that
  starts with 'tool:', and `scripts/rx_capture_clock.tcl` (`make
  rx-capture-clock`, with a case that must fail) stands in and holds
  every path from the 24 pins into the capture registers to rx_clk.
- Earlier runs: r40 (`runs/r40.rst`) did not finish detailed routing;
  r36 to r39 (`runs/r36.rst` to `runs/r38.rst`) stopped
  in or after global routing on the hold repair's legalization; r35
  (`runs/r35.rst`) built release 1.1; r34 (`runs/r34.rst`) was the first
  whole run of one commit from an empty build folder; r33 (`runs/r33.rst`) added the trunk widening and
  traced the current-density figure; r28 to r31 (`runs/r28.rst`) closed setup, scan hold and
  the electrical limits; r27 (`runs/r27.rst`) built release 1.0; r24
  (`runs/r24.rst`) was the last whole sign-off with clean routing before
  r27; r25 tried timing-driven placement
  (`runs/r25.rst`); r26 (`runs/r26.rst`) and its trials
  (`runs/r26_trials.rst`) led to r27's changes.
