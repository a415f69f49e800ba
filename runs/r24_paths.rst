.. ==========================================================================
.. r24_paths.rst -- r24 worst paths, parasitic estimates, placement
.. ==========================================================================

r24 paths: worst setup paths, estimates and timing-driven placement
===================================================================

1. Worst paths
--------------

The ten worst setup paths of r24 at slow were timed with OpenSTA on the
final database, with sign-off's extraction (slow SPEF), the slow corner
alone and the functional constraints. They match sign-off (WNS -1.330 ns,
TNS -21.095 ns) and all run inside the gain solver. Sign-off reads the
platform's copy of the standard-cell Liberty (revision 0.1.3), while the
flow reads the kit's (revision 0.1.4). With the flow's views the same
layout times at -1.498 ns and -31.581 ns, so each figure below names the
views it was timed with.

The worst path loses 2.43 ns in one stage, an xor2_1 that drives 252 fF:

.. code-block:: text

     4   82.5506    0.1326    0.3097    7.1118 v _37566_/gain3094/X (sg13g2_buf_4)
     2   61.9097    0.1255    0.3194    7.7275 ^ _37566_/rebuffer11411/X (sg13g2_buf_4)
     1  252.3558    3.2261    2.4326   10.4279 ^ _37566_/_271_/X (sg13g2_xor2_1)
     1    3.8023    0.1165    0.7286   11.1565 ^ _38826_/X (sg13g2_and2_1)
                                       -1.3296   slack (VIOLATED)

Its net (_00169_) joins the xor2_1 at (799.7, 929.9) um, in the channel
between bank rows 2 and 3 of the west bank column, to the and2_1 at
(798.2, 593.5) um, in the channel between rows 0 and 1. The pins are
336 um apart, but the banks leave no vertical track across them, so the
global and the detailed router both take the net around the east end of
the column (x = 1,121 um). It has 1,036 um of wire, 527 um of it on Metal5
and 386 um on Metal4. Seven more paths have a net of the same kind, between
the two channels of a bank column or from a channel to the rows above the
banks, routed at two to three times its pin distance. The other two
(paths 5 and 10) cross the array region on straight nets of 540 to 720 um
from the dot product to the rest of the solver. Section 5 lists every
stage.

2. Estimates against extraction
-------------------------------

The placement estimate (set_wire_rc), the global-route estimate
(set_layer_rc on the routes of the global-route database) and the
extraction were compared on the 126 nets of the ten paths. The extracted
values per um were fitted over these nets by layer, with the via cuts
(20 ohm each at sign-off) taken out of the resistance:

======  ===========  =================  =========================  =============================  ==========================
Layer   Routed (um)  Global route (um)  Placement (ohm/um, fF/um)  Global routes (ohm/um, fF/um)  Extraction (ohm/um, fF/um)
======  ===========  =================  =========================  =============================  ==========================
Metal1          482                720                2.07, 0.173                    8.55, 0.000                 0.69, 0.311
Metal2        3,241              3,168                2.07, 0.173                    2.54, 0.169                 0.56, 0.176
Metal3        6,892              6,631                2.07, 0.173                    1.54, 0.183                 0.43, 0.200
Metal4        5,045              4,961                2.07, 0.173                    0.63, 0.166                 0.43, 0.226
Metal5        6,296              6,278                2.07, 0.173                    0.68, 0.086                 0.44, 0.225
======  ===========  =================  =========================  =============================  ==========================

The Metal1 resistance is the fit over all 25,323 nets longer than 30 um,
because the path nets carry too little Metal1 for a fit of their own. Over
the same 126 nets the totals compare as follows:

=============================  =========  =============  ==========
Figure                         Placement  Global routes  Extraction
=============================  =========  =============  ==========
wire length (um)                  16,514         21,758      21,957
capacitance (pF)                   2.858          3.339       4.666
summed resistance (kohm)            35.1           38.9        31.1
net _00169_, length (um)             340          1,044       1,036
net _00169_, capacitance (fF)       58.8          134.6       250.0
=============================  =========  =============  ==========

The 0.9 ns comes from the values per um, not from the router. The
detailed router adds 1% of wire to the global routes on these nets. At
equal length the extraction has 40% more capacitance than the global-route
estimate, because the platform's table gives Metal5 0.086 fF/um and Metal1
none, and sign-off's slow corner scales every capacitance by 1.12 on top.
The table's resistances are 1.5 to 6 times the extracted ones. With
chip-wide mean values the global-route estimate moves from -0.341 to
-0.919 ns (sign-off's views). The remaining 0.41 ns is coupling on the
long Metal4 and Metal5 nets in the bank channels, where parallel
neighbours at minimum spacing raise the extracted capacitance to
0.225 fF/um against 0.19 fF/um over the chip. Of the 250 fF on _00169_,
170 fF is coupling, 41 fF of it to one neighbour.

Placement causes the long nets and the error before routing. The dot
product sat partly in the bank channels (108 of its 280 registers), and a
net from one channel to the next, or to the rows above the banks, must go
around the end of the bank column. On the path nets this adds 32% to the
Steiner length, which the placement estimate cannot see. On the
global-route database it gives +0.006 ns, where the global routes give
-0.341 ns.

3. Calibrated estimates
-----------------------

set_parasitic_estimates now sets extracted values for each corner in
place of the platform's table. They are the fits at slow over all nets,
with the coupling of the bank-channel nets on Metal4 and Metal5. The
typical and fast corners take 1/1.12 and 0.88/1.12 of the capacitance, as
sign-off's extraction does. The values at slow are:

=============  ===================  ===================  ================================
Item           Old (ohm/um, fF/um)  New (ohm/um, fF/um)  Source of the new value
=============  ===================  ===================  ================================
Metal1                 8.55, 0.000          0.69, 0.170  fit over all nets
Metal2                 2.54, 0.169          0.44, 0.190  fit over all nets
Metal3                 1.54, 0.183          0.44, 0.197  fits over all nets and path nets
Metal4                 0.63, 0.166          0.44, 0.210  long nets in the bank channels
Metal5                 0.68, 0.086          0.44, 0.210  long nets in the bank channels
via cut (ohm)                    2                   20  sign-off's extraction
signal wire            2.07, 0.173          1.20, 0.215  nets over 300 um, 8% detour
clock wire             2.49, 0.145          3.06, 0.166  clock-tree nets
=============  ===================  ===================  ================================

On the r24 global-route database at slow, the new values bring the
global-route estimate within 0.1 ns of the extracted WNS with either set of
views:

=====================================  ================================  ============================
Estimate on the global-route database  Sign-off views, WNS and TNS (ns)  Flow views, WNS and TNS (ns)
=====================================  ================================  ============================
placement, old values                                     +0.006, 0.000                -0.030, -0.030
placement, new values                                    -0.665, -9.380               -0.792, -17.439
global routes, old values                                -0.341, -3.945                -0.427, -7.898
global routes, chip-wide means                          -0.919, -23.420               -1.095, -42.905
global routes, new values                               -1.242, -48.013               -1.424, -78.941
extraction                                              -1.330, -21.095               -1.498, -31.581
=====================================  ================================  ============================

The new values miss WNS by 0.088 ns with sign-off's views and by 0.074 ns
with the flow's. TNS comes out two to three times the extracted figure,
because the channel coupling on Metal4 and Metal5 is applied to every net
on those layers. The placement estimate still cannot see the detours
around the banks.

4. Timing-driven placement
--------------------------

With the placement stage's own steps ahead of it (tie cells, the fanout
limit, repair_design -pre_placement and the array group),
global_placement -timing_driven on r24's power-grid database stops in its
first timing-driven iteration:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 384 buffers in 240 nets.
   /usr/include/c++/14/bits/stl_vector.h:1130: constexpr std::vector<_Tp, _Alloc>::reference std::vector<_Tp, _Alloc>::operator[](size_type) [with _Tp = sta::Delay; _Alloc = std::allocator<sta::Delay>; reference = sta::Delay&; size_type = long unsigned int]: Assertion '__n < this->size()' failed.
   Signal 6 received
   Stack trace:
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*) in /usr/local/bin/openroad.bin
    7# sta::RequiredVisitor::visit(sta::Vertex*) in /usr/local/bin/openroad.bin
    9# sta::Search::findRequireds(int) in /usr/local/bin/openroad.bin
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*) in /usr/local/bin/openroad.bin
   11# rsz::Resizer::findResizeSlacks(bool) in /usr/local/bin/openroad.bin
   12# gpl::TimingBase::executeTimingDriven(bool) in /usr/local/bin/openroad.bin

The runs below, each on one thread, separate the cause from the setting.
The inputs held at 0 are scan_en and test_mode, by case analysis.

===  =======  ==========================  ================  ===============
Run  Corners  Pre-placement buffer trees  Inputs held at 0  Result
===  =======  ==========================  ================  ===============
1    3        yes                         yes               aborts
2    1        yes                         yes               aborts
3    1        yes                         no                aborts
4    1        yes, read in a new session  yes               aborts
5    3        no                          yes               placed in 270 s
6    1        no                          no                placed
===  =======  ==========================  ================  ===============

The abort follows the buffer trees of repair_design -pre_placement
(6,412 buffers on 3,203 nets, sized with no parasitics at all, EST-0027),
in a new session as well and with any number of corners, and it happens
on one thread, so it is no race. The timing-driven pass rebuffers the
worst drivers from scratch, and on a driver whose tree came from that
repair (u_long_acc.write_data[9], one buf_8 in front of B_DIN[9] of the
eight banks, in the traced run) the timer's required-time update indexes
past the end of its table. The out-of-range index is a defect of the
timer, but the flow supplies the trigger, and the trees serve no purpose.
The repair inside timing-driven placement fixes the fanout itself
(661 fanout violations, 5,997 buffers on 860 nets), and the RSZ-2008 stop
on the 8,000-load net that led to the trees occurred in none of the runs.
The placement stage now keeps the fanout limit, drops the pre-placement
repair and places timing- and routability-driven.

The repair stage of the current flow ran on the new placement and, for a
like comparison, again on r24's own placement, both with the new
estimates. r24's repair stage as recorded used the old values. The last
two rows come from a global route of the repaired placement with ideal
clocks:

=============================  ===============  =============  =============  ==============================
Figure at the repair stage     r24 as recorded  r24 placement  Timing-driven  Timing- and routability-driven
=============================  ===============  =============  =============  ==============================
estimates                                  old            new            new                             new
WNS before repair_timing (ns)           -3.360         -4.418         -2.050                          -3.086
TNS before repair_timing (ns)         -1,274.3       -1,858.7         -432.5                          -508.8
failing endpoints before                   908          1,099            657                           1,052
WNS after repair (ns)                   +0.010         +0.002         +0.051                          +0.031
TNS after repair (ns)                    0.000          0.000          0.000                           0.000
cells                                   51,923         52,135         51,934                          51,853
cell area (um2)                      1,050,389      1,054,705        997,501                         995,672
global routes, WNS (ns)                                -1.877         -3.873                          -1.613
global routes, TNS (ns)                                 -58.3         -180.0                           -51.6
=============================  ===============  =============  =============  ==============================

At placement, both timing-driven runs leave about a quarter of the negative
slack of r24's placement for repair_timing, with 5% less cell area. They
also keep the dot product together. Of its 280 registers, 108 lay in the
bank channels in r24, against 24 with timing-driven placement alone and 34
with both modes, the others sitting in the centre column between the two
bank columns. The solver as a whole still lies in two parts on either side
of the array region (x 393 to 1,660 um, y 1,151 to 1,614 um). The top-level
placement counts that region as blocked, so logic outside the array can
only go above it, east of it or into the bank block. The dot product goes
to the bank block, beside its operands from the bank reads (bank_addr,
v_re_hold and v_im_hold in the centre column), and the rest of the solver
above the region.

The global route shows what the placement estimate misses. With
timing-driven placement alone, its own buffers sit in the east bank
channels, and vertical nets from there to the rows above bank row 3 go
around the bank column. One a221oi_1 at (1,707, 1,153) um drives 309 fF
to a buf_8 at (1,484, 968) um, 408 um away by its pins. Timing-driven
placement shortens the nets it sees as critical, but it measures them as
the placement estimate does, so a channel cell and a cell above the banks
look close to it. With routability-driven placement added, the routed
estimate is better than that of r24's placement, and its worst paths end
in the output port's word shift register instead of the solver.

Timing-driven placement does not add its own buffers on array nets to the
array group. With both modes, 1,528 of them lie outside the region after
placement and are moved in by the repair stage's legalization, by up to
484 um.

None of the new placements went through the clock tree, routing or
sign-off. The global-route check ran without a clock tree and without the
global-route stage's repair.


5. Path excerpt
---------------

Each of the ten worst paths is listed below by stage, from the launching
register to the last gate before the capture register. The wire delay is
that of the net from the stage to the next pin of the path, and the net
length is the routed length in the final database.

Path 1, slack -1.330 ns, from u_solver.u_dot.y0_q[16] to u_solver.u_dot.product_high0[11] (cells 8.113 ns, wires 0.163 ns):

===================================  =========  ======  =========  =========  ========
Driver pin                           Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===================================  =========  ======  =========  =========  ========
u_solver.u_dot.y0_q[16]$_DFF_PN0_/Q  sdfrbpq_1       2      0.583      0.007       250
gain6975/X                           buf_1           3      0.334      0.002        70
_55972_/Y                            nand2_1         1      0.135      0.000         3
gain6511/X                           buf_4           7      0.178      0.003        58
_55977_/X                            or2_1           2      0.196      0.001        14
_55978_/Y                            nor2_1          1      0.101      0.000         3
_55979_/Y                            a21oi_1         1      0.080      0.000        11
_55983_/Y                            o21ai_1         1      0.188      0.000         9
_55985_/X                            xor2_1          2      0.292      0.001        23
_55990_/Y                            xnor2_1         3      0.466      0.003        83
_55992_/Y                            xnor2_1         1      0.278      0.000         9
_55993_/Y                            xnor2_1         2      0.395      0.002        64
_37566_/_226_/Y                      xnor2_1         3      0.271      0.001        16
_37566_/_230_/Y                      o21ai_1         2      0.278      0.001        36
_37566_/_231_/Y                      a221oi_1        1      0.127      0.000         3
_37566_/gain3094/X                   buf_4           4      0.310      0.008       351
_37566_/_261_/Y                      o21ai_1         2      0.288      0.001        29
_37566_/rebuffer11411/X              buf_4           2      0.319      0.009       216
_37566_/_265_/Y                      nand2b_1        1      0.117      0.000         6
_37566_/_267_/X                      and2_1          1      0.141      0.000         4
_37566_/_271_/X                      xor2_1          1      2.432      0.124      1036
_38826_/X                            and2_1          1      0.604      0.000         7
===================================  =========  ======  =========  =========  ========

Path 2, slack -1.098 ns, from u_solver.u_dot.product_low1[13] to u_solver.u_dot.sum[17] (cells 7.760 ns, wires 0.145 ns):

===========================================  =========  ======  =========  =========  ========
Driver pin                                   Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===========================================  =========  ======  =========  =========  ========
u_solver.u_dot.product_low1[13]$_DFF_PN0_/Q  sdfrbpq_1       2      0.522      0.007       256
gain7212/X                                   buf_2           5      0.270      0.001        40
_52244_/Y                                    xnor2_1         1      0.170      0.000         4
_52245_/Y                                    xnor2_1         1      0.194      0.001        17
_52246_/Y                                    xnor2_1         1      0.193      0.000         3
_52247_/Y                                    xnor2_1         5      0.266      0.001        29
_52728_/Y                                    nand2b_1        1      0.147      0.000         8
_52729_/Y                                    a21oi_1         1      0.132      0.000         7
_52733_/Y                                    a221oi_1        1      0.380      0.001        39
_37570_/_527_/X                              xor2_1          2      0.318      0.001         9
_37570_/rebuffer15124/X                      buf_1           1      0.160      0.000         5
_37570_/_528_/Y                              nand2_1         2      0.122      0.001        14
_37570_/_539_/Y                              o21ai_1         2      0.389      0.001        70
_37570_/_540_/X                              a21o_2          3      0.518      0.002       530
_37570_/_542_/Y                              nor2_1          1      0.159      0.000         3
_37570_/_544_/Y                              o21ai_1         1      0.193      0.004       104
_37570_/gain3054/X                           buf_4           4      0.435      0.027       554
_37570_/_543_/Y                              inv_1           1      0.104      0.000         5
_37570_/_549_/Y                              o21ai_1         1      0.180      0.000         4
_37570_/_553_/Y                              xnor2_1         1      2.318      0.098      1009
_39277_/X                                    and2_1          1      0.590      0.000        19
===========================================  =========  ======  =========  =========  ========

Path 3, slack -0.792 ns, from u_solver.count[5] to u_solver.gain_c[130] (cells 7.110 ns, wires 0.395 ns):

===============================  =========  ======  =========  =========  ========
Driver pin                       Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===============================  =========  ======  =========  =========  ========
u_solver.count[5]$_DFFE_PN0P_/Q  sdfrbpq_1       2      0.383      0.001        47
gain7527/X                       buf_1           4      0.220      0.001        31
_57688_/Y                        nor3_2          4      0.232      0.002        31
_57690_/Y                        nand2b_1        1      0.137      0.000         2
gain6162/X                       buf_1           5      0.254      0.001        93
_57691_/Y                        nor2_2          3      0.192      0.000        10
rebuffer12027/X                  buf_8           3      0.199      0.006       346
_57932_/X                        and2_1          3      0.333      0.003       171
_58076_/X                        and2_1          1      0.215      0.000         3
gain3797/X                       buf_1           4      0.242      0.003       107
_61997_/Y                        a22oi_1         1      0.269      0.002        73
gain3643/X                       buf_4           4      0.261      0.001       237
_45888_/Y                        nand2b_1        1      0.088      0.000         2
_45889_/Y                        o21ai_1         1      0.148      0.000         3
rebuffer11426/X                  buf_8           3      0.208      0.024       557
gain3502/X                       buf_4           8      0.288      0.003       592
gain3500/X                       buf_8           8      0.282      0.279      2080
gain3479/X                       buf_8           8      0.382      0.013       662
_46671_/Y                        o21ai_1         1      2.365      0.056       818
_46672_/Y                        a22oi_1         1      0.412      0.000         5
===============================  =========  ======  =========  =========  ========

Path 4, slack -0.670 ns, from u_solver.u_dot.product_low1[18] to u_solver.u_dot.sum[30] (cells 7.349 ns, wires 0.114 ns):

===========================================  =========  ======  =========  =========  ========
Driver pin                                   Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===========================================  =========  ======  =========  =========  ========
u_solver.u_dot.product_low1[18]$_DFF_PN0_/Q  sdfrbpq_1       2      0.777      0.022       462
gain7207/X                                   buf_1           5      0.385      0.001        40
_52356_/Y                                    xnor2_1         1      0.199      0.000         2
_52357_/Y                                    xnor2_1         1      0.189      0.000         8
_52359_/Y                                    xnor2_1         1      0.186      0.000         4
_52360_/Y                                    xnor2_1         5      0.294      0.002        37
_52768_/Y                                    o21ai_1         1      0.226      0.000         6
_52770_/Y                                    a21oi_1         1      0.158      0.001         9
_52774_/Y                                    nor2_2          1      0.300      0.006       162
_37570_/_271_/X                              xor2_1          3      0.390      0.001        21
_37570_/_273_/X                              xor2_1          3      0.270      0.000        20
_37570_/_277_/Y                              a21oi_1         1      0.210      0.000        16
_37570_/_298_/Y                              o21ai_1         1      0.162      0.000         3
_37570_/rebuffer11428/X                      buf_8           2      0.185      0.006       178
_37570_/_300_/Y                              a21oi_1         1      0.112      0.000         4
_37570_/_302_/Y                              o21ai_1         1      0.137      0.000         4
_37570_/rebuffer11410/X                      buf_8           2      0.189      0.011       347
_37570_/_373_/Y                              a221oi_1        2      0.423      0.001        37
_37570_/_378_/X                              xor2_1          1      2.007      0.062       741
_39437_/X                                    and2_1          1      0.550      0.001        43
===========================================  =========  ======  =========  =========  ========

Path 5, slack -0.648 ns, from u_solver.iteration[0] to u_solver.u_dot.y1_low_q[5] (cells 7.263 ns, wires 0.120 ns):

===================================  =========  ======  =========  =========  ========
Driver pin                           Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===================================  =========  ======  =========  =========  ========
u_solver.iteration[0]$_DFFE_PN1P_/Q  sdfrbpq_1       2      0.598      0.008       296
gain7408/X                           buf_2           5      0.344      0.003        87
_52063_/Y                            inv_2           5      0.266      0.008       356
_56481_/Y                            nor2_1          2      0.246      0.001        21
gain6241/X                           buf_4           8      0.289      0.003        69
gain6236/X                           buf_4           8      0.218      0.004       100
gain6233/X                           buf_4           8      0.221      0.002        84
gain6232/X                           buf_4           8      0.218      0.002        65
_56511_/Y                            a21oi_1         3      0.722      0.018       368
_57786_/Y                            a21oi_1         1      0.407      0.001        29
_57790_/Y                            a221oi_1        1      0.250      0.000        16
_57792_/Y                            o21ai_1         3      2.225      0.061       719
_57866_/X                            or2_1           2      0.627      0.001         8
_38785_/Y                            nand2_1         1      0.135      0.000         3
_38786_/Y                            xnor2_1         1      0.184      0.001         6
_38787_/Y                            nor2_2          1      0.313      0.007       226
===================================  =========  ======  =========  =========  ========

Path 6, slack -0.631 ns, from u_solver.u_dot.product_low1[13] to u_solver.u_dot.sum[27] (cells 7.337 ns, wires 0.095 ns):

===========================================  =========  ======  =========  =========  ========
Driver pin                                   Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===========================================  =========  ======  =========  =========  ========
u_solver.u_dot.product_low1[13]$_DFF_PN0_/Q  sdfrbpq_1       2      0.522      0.007       256
gain7212/X                                   buf_2           5      0.270      0.001        40
_52244_/Y                                    xnor2_1         1      0.170      0.000         4
_52245_/Y                                    xnor2_1         1      0.194      0.001        17
_52246_/Y                                    xnor2_1         1      0.193      0.000         3
_52247_/Y                                    xnor2_1         5      0.266      0.001        29
_52728_/Y                                    nand2b_1        1      0.147      0.000         8
_52729_/Y                                    a21oi_1         1      0.132      0.000         7
_52733_/Y                                    a221oi_1        1      0.380      0.001        39
_37570_/_527_/X                              xor2_1          2      0.318      0.001         9
_37570_/rebuffer15124/X                      buf_1           1      0.160      0.000         5
_37570_/_528_/Y                              nand2_1         2      0.122      0.001        14
_37570_/_539_/Y                              o21ai_1         2      0.389      0.001        70
_37570_/_260_/X                              a21o_1          2      0.542      0.003       245
_37570_/_262_/Y                              a21oi_1         1      0.140      0.000         4
_37570_/_264_/Y                              o21ai_1         1      0.123      0.000         3
_37570_/rebuffer11406/X                      buf_8           2      0.216      0.019       520
_37570_/_337_/Y                              nand3_1         2      0.404      0.003       110
_37570_/_338_/X                              and2_1          2      0.296      0.001         9
_37570_/_343_/Y                              o21ai_1         1      0.189      0.000         5
_37570_/_348_/Y                              xnor2_1         1      1.653      0.055       773
_39434_/X                                    and2_1          1      0.511      0.000        27
===========================================  =========  ======  =========  =========  ========

Path 7, slack -0.598 ns, from u_solver.u_dot.product_low1[18] to u_solver.u_dot.sum[22] (cells 7.258 ns, wires 0.145 ns):

===========================================  =========  ======  =========  =========  ========
Driver pin                                   Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===========================================  =========  ======  =========  =========  ========
u_solver.u_dot.product_low1[18]$_DFF_PN0_/Q  sdfrbpq_1       2      0.777      0.022       462
gain7207/X                                   buf_1           5      0.385      0.001        40
_52356_/Y                                    xnor2_1         1      0.199      0.000         2
_52357_/Y                                    xnor2_1         1      0.189      0.000         8
_52359_/Y                                    xnor2_1         1      0.186      0.000         4
_52360_/Y                                    xnor2_1         5      0.294      0.002        37
_52768_/Y                                    o21ai_1         1      0.226      0.000         6
_52770_/Y                                    a21oi_1         1      0.158      0.001         9
_52774_/Y                                    nor2_2          1      0.300      0.006       162
_37570_/_271_/X                              xor2_1          3      0.390      0.001        21
_37570_/_273_/X                              xor2_1          3      0.344      0.000        20
_37570_/_277_/Y                              a21oi_1         1      0.193      0.000        16
_37570_/_298_/Y                              o21ai_1         1      0.217      0.000         3
_37570_/rebuffer11428/X                      buf_8           2      0.205      0.006       178
_37570_/_300_/Y                              a21oi_1         1      0.063      0.000         4
_37570_/_302_/Y                              o21ai_1         1      0.128      0.000         4
_37570_/rebuffer11410/X                      buf_8           2      0.217      0.009       347
_37570_/rebuffer11409/X                      buf_1           2      0.225      0.003        67
_37570_/_307_/Y                              xnor2_1         1      2.009      0.094       937
_39429_/X                                    and2_1          1      0.553      0.000        12
===========================================  =========  ======  =========  =========  ========

Path 8, slack -0.595 ns, from u_solver.u_dot.product_low1[13] to u_solver.u_dot.sum[26] (cells 7.284 ns, wires 0.113 ns):

===========================================  =========  ======  =========  =========  ========
Driver pin                                   Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===========================================  =========  ======  =========  =========  ========
u_solver.u_dot.product_low1[13]$_DFF_PN0_/Q  sdfrbpq_1       2      0.522      0.007       256
gain7212/X                                   buf_2           5      0.270      0.001        40
_52244_/Y                                    xnor2_1         1      0.170      0.000         4
_52245_/Y                                    xnor2_1         1      0.194      0.001        17
_52246_/Y                                    xnor2_1         1      0.193      0.000         3
_52247_/Y                                    xnor2_1         5      0.266      0.001        29
_52728_/Y                                    nand2b_1        1      0.147      0.000         8
_52729_/Y                                    a21oi_1         1      0.132      0.000         7
_52733_/Y                                    a221oi_1        1      0.380      0.001        39
_37570_/_527_/X                              xor2_1          2      0.318      0.001         9
_37570_/rebuffer15124/X                      buf_1           1      0.160      0.000         5
_37570_/_528_/Y                              nand2_1         2      0.122      0.001        14
_37570_/_539_/Y                              o21ai_1         2      0.389      0.001        70
_37570_/_260_/X                              a21o_1          2      0.542      0.003       245
_37570_/_262_/Y                              a21oi_1         1      0.140      0.000         4
_37570_/_264_/Y                              o21ai_1         1      0.123      0.000         3
_37570_/rebuffer11406/X                      buf_8           2      0.216      0.019       520
_37570_/_337_/Y                              nand3_1         2      0.404      0.003       110
_37570_/_338_/X                              and2_1          2      0.296      0.001         9
_37570_/_342_/X                              xor2_1          1      1.782      0.073       797
_39433_/X                                    and2_1          1      0.518      0.000        14
===========================================  =========  ======  =========  =========  ========

Path 9, slack -0.584 ns, from u_solver.count[5] to u_solver.gain_c[135] (cells 6.983 ns, wires 0.408 ns):

===============================  =========  ======  =========  =========  ========
Driver pin                       Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===============================  =========  ======  =========  =========  ========
u_solver.count[5]$_DFFE_PN0P_/Q  sdfrbpq_1       2      0.383      0.001        47
gain7527/X                       buf_1           4      0.220      0.001        31
_57688_/Y                        nor3_2          4      0.232      0.002        31
_57690_/Y                        nand2b_1        1      0.137      0.000         2
gain6162/X                       buf_1           5      0.254      0.001        93
_57691_/Y                        nor2_2          3      0.192      0.000        10
rebuffer12027/X                  buf_8           3      0.199      0.006       346
_57932_/X                        and2_1          3      0.333      0.003       171
_58076_/X                        and2_1          1      0.215      0.000         3
gain3797/X                       buf_1           4      0.242      0.003       107
_61997_/Y                        a22oi_1         1      0.269      0.002        73
gain3643/X                       buf_4           4      0.261      0.001       237
_45888_/Y                        nand2b_1        1      0.088      0.000         2
_45889_/Y                        o21ai_1         1      0.148      0.000         3
rebuffer11426/X                  buf_8           3      0.208      0.024       557
gain3502/X                       buf_4           8      0.288      0.003       592
gain3500/X                       buf_8           8      0.282      0.279      2080
gain3479/X                       buf_8           8      0.382      0.011       662
_46656_/Y                        o21ai_1         1      2.254      0.071       885
_46657_/Y                        a22oi_1         1      0.396      0.000         4
===============================  =========  ======  =========  =========  ========

Path 10, slack -0.572 ns, from u_solver.count[5] to u_solver.u_dot.y1_high_q[3] (cells 7.267 ns, wires 0.095 ns):

===============================  =========  ======  =========  =========  ========
Driver pin                       Cell       Fanout  Cell (ns)  Wire (ns)  Net (um)
===============================  =========  ======  =========  =========  ========
u_solver.count[5]$_DFFE_PN0P_/Q  sdfrbpq_1       2      0.381      0.001        47
gain7527/X                       buf_1           4      0.243      0.001        31
_57688_/Y                        nor3_2          4      0.122      0.002        31
_57690_/Y                        nand2b_1        1      0.073      0.000         2
gain6162/X                       buf_1           5      0.264      0.001        93
_57691_/Y                        nor2_2          3      0.155      0.000        10
rebuffer12026/X                  buf_1           1      0.154      0.000        32
gain4716/X                       buf_4           8      0.176      0.004       140
_57742_/Y                        nand3_1         1      0.097      0.000        15
gain4192/X                       buf_2           5      0.353      0.021       357
gain4191/X                       buf_4           8      0.332      0.004        97
_57743_/Y                        nor2_1          2      0.131      0.001        38
_57744_/Y                        a22oi_1         3      0.274      0.001        37
_38682_/Y                        nand3_1         1      1.318      0.027       400
_38684_/Y                        a221oi_1        1      2.097      0.022       535
wire9397/X                       buf_4           1      0.668      0.005       161
_38685_/X                        mux2_2          1      0.429      0.005       241
===============================  =========  ======  =========  =========  ========
