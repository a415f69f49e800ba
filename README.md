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

![Placed chip, run r16](doc/placed.png)

The design specification (`doc/spec.rst`) holds the units, the solver
arithmetic, the floorplan, clocking and power grid; the interface
specification (`doc/interface.rst`) holds pins, registers and the output
frame; the review table is in `doc/design_review.rst` and the run records
in `runs/`.

## Status

The RTL, the reference model and the top-level testbench are complete,
and the flow reaches timing repair after placement, with placed setup
timing within 5% of the 7.5 ns period. The chip is not signed off: clock
tree, routing, GDS and the full sign-off run are open.

Targets against measured results are given in the following table. Each
figure names the run and the commit that made it. The RTL of commits
d1dca5b and later is the same.

| Target                                      | Limit              | Measured                        | Run, commit                  |
|---------------------------------------------|--------------------|---------------------------------|------------------------------|
| Testbench in sign-off (10 runs)             | every run passes   | bench 15 of 15 items            | signoff bench, b7698ca       |
| Solver cycles, 16 iterations and correction | 30,000             | 22,218                          | test=workload, b7698ca       |
| Dropped samples in the workload             | 0                  | 0                               | test=workload, b7698ca       |
| Mutants caught                              | 26 of 30, 14 of 20 | 27 of 30, 17 of 20              | signoff mutants, b7698ca     |
| Line and branch coverage                    | 90%, 90%           | 99.7%, 97.6%                    | signoff coverage, b7698ca    |
| Logic cells after synthesis                 | about 30,000       | 42,025                          | r00, ce94eda                 |
| Die side, core-limited                      | square             | 2,510 um (core 1,723.68 um)     | r16, 2abbba8                 |
| Utilization after placement and repair      | 56% at the start   | 64.5%                           | r16, 2abbba8                 |
| Placed setup WNS, slow_1p08V_125C           | -0.375 ns          | -0.292 ns (TNS -1.15 ns)        | r16, 2abbba8                 |
| Placed hold, fast corner, ideal clocks      | 0 ns               | -0.129 ns, before the tree      | r16, 2abbba8                 |
| Early sign-off on the placed database       | no failing item    | SIGNOFF PARTIAL, no failure     | r16, 2abbba8                 |
| CI from a clean clone, empty HOME           | 180 min, aim 20    | passed in 9 min 26 s            | .ci/run, b66e7b2             |

## Test command

    make ci

`make ci` runs `signoff run signoff/erlcorr.toml --only lock,design,bench,mutants`,
then the flow to a legal placement (`make ci-flow`) with the early
sign-off, the floorplan check and the floorplan check's failing case.
`.ci/run` installs what it needs and calls it. `make coverage` runs the
coverage check. `make repair` runs every stage through timing repair.

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d).
The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang reader, Verilator, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is never committed; every
stage is rebuilt from the committed files.

## Open items

- Clock tree, routing, antenna repair, GDS with seal ring and fill, the
  full sign-off run in both modes, power and IR drop, the bonding list,
  and the project scripts for skew, insertion delay, current density,
  trunk widths, scan shift and the four-state reset simulation. RTL
  freeze is not declared.
- Hold at the fast corner misses by 0.129 ns on SRAM data inputs with
  ideal clocks; hold repair follows the clock tree.
- The logic is 1.4 times the planned 30,000 cells, mostly in the gain
  solver (run r00). NCELL stays at 22.
- Output pads exceed their Liberty slew limit at the 10 pF board load.
  Their outside pins are listed under `[[timing.macro_pin]]`, which only a
  full sign-off run judges.
- Six mutants survive (run of b7698ca). Three change no output (the
  floor compare's bit 5, the divider's count after a clear, the
  frame-boundary flag's reset). Two are not visible at the pins within
  the specified timing (an 18-cycle soft reset cut to one cycle, a drain
  started four cycles late). The sixth, bit 1 of the scale unit's
  registered width select stuck at 0, came with the registered scale
  settings and has no test yet.
- Not tested: a reset in each cycle of a table write (review finding
  R14), WALSH_STEP values other than 16, BLANK_DUMPS clamping and zero
  settings, SPI transactions longer than 48 clocks.
- The lock check reports N/A in a checkout that has no sibling folder
  with the locked limits.
