* Metal1 rail under three cells, fed at one end through a Metal2 stripe

* Rail, 0.44 um wide, nodes at 0, 2, 4, 5 and 6 um
R1 Node_Metal1_0_10000 Node_Metal1_2000_10000 R=6.136364e-01
R2 Node_Metal1_2000_10000 Node_Metal1_4000_10000 R=6.136364e-01
R3 Node_Metal1_4000_10000 Node_Metal1_5000_10000 R=3.068182e-01
R4 Node_Metal1_5000_10000 Node_Metal1_6000_10000 R=3.068182e-01

* Finger of cell_d, 0.23 um wide and 1 um long
R5 Node_Metal1_5000_9000 Node_Metal1_5000_10000 R=5.869565e-01

* Via1 of two cuts, and the Metal2 stripe up to the feed
R6 Node_Metal1_0_10000 Node_Metal2_0_10000 R=1.000000e+01
R7 Node_Metal2_0_10000 Node_Metal2_0_12000 R=1.030000e-01

* Terminals of the three cells, as the IR solver links them
R8 Node_Metal1_0_10000 ITermNode_Metal1_1000_10000 R=1.000000e-03
R9 ITermNode_Metal1_1000_10000 Node_Metal1_2000_10000 R=1.000000e-03
R10 Node_Metal1_2000_10000 ITermNode_Metal1_3000_10000 R=1.000000e-03
R11 ITermNode_Metal1_3000_10000 Node_Metal1_4000_10000 R=1.000000e-03
R12 Node_Metal1_4000_10000 ITermNode_Metal1_5000_9800 R=1.000000e-03
R13 Node_Metal1_5000_9000 ITermNode_Metal1_5000_9800 R=1.000000e-03
R14 ITermNode_Metal1_5000_9800 Node_Metal1_6000_10000 R=1.000000e-03

* Sinks
* Sink for cell_b/VSS
I0 ITermNode_Metal1_1000_10000 0 DC 5.000e-05
* Sink for cell_c/VSS
I1 ITermNode_Metal1_3000_10000 0 DC 5.000e-05
* Sink for cell_d/VSS
I2 ITermNode_Metal1_5000_9800 0 DC 5.000e-05

* Sources
V0 Node_Metal2_0_12000 0 DC 0.000000

.OP
.END
