.. ==========================================================================
.. r27.rst -- release 1.0 from a clean checkout
.. ==========================================================================

r27: release 1.0 from a clean checkout
======================================

r27 is the release run. A clean clone of main at 43b415a with an empty
build folder ran one ``make signoff THREADS=12`` and then ``make views``.
During the repair stage the clone was brought to 24db8f6, which changes
only the scan-mode ``rst_n`` bound in ``constraints/scan.sdc`` (back to
7.5 ns) and documents. Only the scan hold stage and sign-off read that
file, and both ran after the update. Two earlier attempts at 48c0478 and
70e6356 stopped in legalization (DPL-0036, see ``flow/views.tcl``) and a
third was stopped when CI's early sign-off failed on scan bounds above
7.5 ns (43b415a, 24db8f6).

Against r26 the run carries the bank channel regions, the one-hot solver
selects with a binary state, the ECO stage that routes every clock trunk
afresh, the grid links above the bank block, the scan outputs of the
rx_clk and spi_sclk chains timed against their own clocks, and a 0.10 ns
hold margin in the ECO stage.

1 Stages
--------

The stage figures are given in the following table. Slacks are at the
slow corner with the flow's estimates until the ECO stage, which reads
its own extraction.

=====================================  ==========  ==========
Figure                                 r26         r27
=====================================  ==========  ==========
synthesized cells                      37,117      37,255
WNS after repair (ns)                  -0.657      -1.757
TNS after repair (ns)                  -3.238      -889.9
WNS after the clock tree (ns)          -0.253      -0.547
TNS after the clock tree (ns)          -0.659      -135.3
hold buffers, tree and scan hold       2,421       1,847
global-route rounds to no overflow     6           5
WNS at global route before repair      -2.184      -0.703
WNS at global route after repair       -2.516      -0.515
TNS at global route after repair       -8.342      -126.4
diodes at global route                 404         340
decap, array and spine (pF)            441.3       399.0
=====================================  ==========  ==========

The worst path improved as in the channel trial on r26
(``runs/r26_trials.rst``), and the bulk of the negative slack again lies
on the solver's gain registers, whose shift enables fan out to about 800
registers from a compare on ``stored_value``. At the repair stage the
worst path ran from ``u_solver.stored_value[1]`` through the compare and
a chain of enable gates, with single gates driving 0.14 and 0.17 pF, to
``u_solver.gain_c[173]``.

Detailed routing on 12 threads took 42 minutes with three antenna rounds
and ended with 0 violations and 2 antenna nets, which the ECO stage took
up. The ECO stage repaired on its own extraction, destroyed and routed
again 1,347 nets (every clock trunk among them) and took 36 minutes:

.. code-block:: text

   ECO before wns -0.435 tns -111.533 hold 0.067 hold_slow 0.195 slew 17 cap 0 fanout 82 cells 67485
   ECO changed cells 237 rerouted nets 1347
   ECO after wns -0.275 tns -57.868 hold 0.092 hold_slow 0.241 slew 8 cap 0 fanout 23 cells 67720

The routed WNS before the ECO is 2.3 ns better than r26's (-2.711 ns),
so the channel regions paid off once routed, where r26 lost 2.3 ns
between the clock tree and global routing.

2 Sign-off
----------

``signoff run signoff/erlcorr.toml -j 12`` ended ``SIGNOFF FAIL``: 19
checks pass, electrical is open, and rtl, crossings, routing, drc, lvs,
parasitics and record fail. Of these, rtl, crossings, routing, drc, lvs
and parasitics fail only on r26's pending rows, under which nothing fails
any more, and record on figures that moved from r26's. The real misses
are these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.27456 ns (at least 0), u_solver.stored_value[0]$_DFF_PN0_/Q
        to u_solver.gain_c[30]$_DFFE_PN0P_/D; 373 of 18453 endpoints miss, by 57.87 ns in all
   fail hold/scan/fast_1p32V_m40C: -0.14794 ns (at least 0), scan_en to
        u_solver.u_divider.divisor_q[5]$_DFFE_PN0P_/SCE; 76 of 27445 endpoints miss, by 3.922 ns in all
   fail slew/func/typ_1p20V_25C: 208.45 ps (at most 150), u_scan_head_0.scan_out$_DFF_N_/CLK; 1 of 8968 pins over
   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_long_acc.u_bank_0.u_mem/B_ADDR[0] 0.7437 ns (at most 0.5952)
   fail nets: 1 nets break an antenna rule: clknet_leaf_3_clk_in on Metal3 at clock_balance_1411328/A
        (ratio 215.54, at most 200.00)

The other figures of the run are given in the following table, against
r26.

=========================================  ==================  ==================
Figure                                     r26                 r27
=========================================  ==================  ==================
setup, func, slow (ns)                     -1.612 (48)         -0.275 (373)
setup, func, typical and fast (ns)         met                 +1.144, +1.629
hold, func, slow, typical, fast (ns)       -0.010 at fast      +0.241, +0.147, +0.092
setup, scan, slow (ns)                     -0.599              +0.142
hold, scan, fast (ns)                      -0.010              -0.148 (76)
open signal nets                           293                 0
DRC markers, routing markers               10, 516             0, 0
LVS                                        293 opens           clean, 227,312 instances
rtl, registers proved                      7,825 of 8,906      every one
static drop VDD, VSS                       0.941%, 0.857%      0.767%, 0.765%
current density, worst of derated limit    1.653               0.935
clk skew, insertion (scripts)              0.626, 2.518 ns     0.490, 2.907 ns
narrow trunk segments outside pin cells    260                 428
power, workload peak window, typical       118.1 mW            117.5 mW
utilization, fill left out                 n/a                 69.1%
=========================================  ==================  ==================

3 Project checks
----------------

``make -k checks`` ran after sign-off. The first call found the content
stamps of stages 5.1 and 5.2 changed by the update to 24db8f6 and began to
rebuild them. It was stopped before the repair stage, and every later
check and ``make views`` ran with make's ``-o`` on every stage file, on
the database that sign-off judged. The scan flush and the reset
simulation then stopped before simulating, because ``vvp`` ran from its
work folder on a relative path, and ran again after the fix in
``scripts/gate_sim.py``. The power report stopped on decap cells, which
draw leakage and had no unit, and ran again after the fix in
``scripts/power_report.tcl``. The results:

.. code-block:: text

   check_floorplan: passed
   clk  8406 sinks  min 2.417 ns  max 2.907 ns  skew 0.490 ns
   narrowed trunk segments 2120: 1692 for pin access inside the pin's cell, 428 outside
   longest pin access segment 2.100 um: clknet_leaf_11_clk_in 0.200 um on Metal2
   FAIL clock_tree: 1 failures
   VDD worst drop 9.2 mV (0.767%), worst wire 0.775, worst via 0.274 of 60% of the LEF limit
   VSS worst drop 9.2 mV (0.765%), worst wire 0.935 (Metal1 pin of _36371_), worst via 0.222
   PASS current_density: VDD, VSS within 60% of the limits, worst 0.935 of it
   PASS bonding_list: 64 bond pads in build/reports/bonding_list.csv, as in the pad table
   PASS scan flush: 8 chains of 1398, 1398, 1398, 1398, 1398, 1398, 483, 97 flip-flops
   PASS reset X: 12 outputs known in 1334 samples over 10 us after a 400 ns reset

Every failing case failed as it must: the floorplan, both clock-tree
cases, current density, bonding list, scan flush (chain 7 cut to 54
registers) and reset simulation (ctl_noise_on unknown).

``make views`` then wrote every hand-off view into ``build/views``:
``erlcorr.gds``, ``erlcorr.lef``, ``erlcorr_{slow,typ,fast}.lib`` (one
session a corner), ``erlcorr.v``, ``erlcorr_physical.v``,
``erlcorr_{slow,typ,fast}.spef``, ``erlcorr_func.sdc``,
``erlcorr_scan.sdc``, ``bonding_list.csv`` and the power, drop and
current-density reports. The power report gives 117.2 mW in the peak
window and 110.9 mW over the whole workload at typical (VDD 113.0 and
106.5 mW, IOVDD 4.2 and 4.4 mW as estimates), and 0.074 mW of leakage
at slow.

4 What is left
--------------

Setup misses by 0.275 ns on the solver's gain registers, whose shift
enables are decoded from a 16-bit compare of ``stored_value`` in the
same cycle; registering that compare a cycle earlier is the next change
and needs a reason in the freeze note. Scan-mode hold on the scan enables
of 76 solver registers broke in the ECO stage, which repairs hold with
the functional constraints only. The bank address nets shared by eight
banks still miss slew on banks 0 and 1. One rerouted clock trunk exceeds
the antenna ratio. The router narrows the trunk rule beyond the pins'
cells on 428 segments. None of these was attempted in r27.
