run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
r01,uncommitted,global placement (stopped),,,,,,
r02,uncommitted,global placement (infeasible),,,,,,
r03,uncommitted,global placement (stopped),,,,,,
r04,uncommitted,repair (stopped after legalization),,,,,,
r05,uncommitted,repair (stopped at report),,,,,,
r06,uncommitted,repair,-34.952,-395.977,-0.166,,,983009
r07,uncommitted,repair,-34.959,-95.006,-0.166,,,978292
r08,uncommitted,repair,-35.042,-37.577,-0.160,,,977733
r09,uncommitted,repair,-34.704,-165.421,-0.159,,,971747
r10,uncommitted,repair,-34.704,-165.452,-0.159,,,971776
r11,uncommitted,repair,-34.704,-165.505,-0.159,,,983167
r12,c4f47e6,repair,-35.067,-69.384,-0.161,,,1028649
r13,97e504e,repair,-1.982,-45.007,-0.185,,,1041611
r14,d1dca5b,repair,-0.385,-2.083,-0.129,,,1046624
r15,b7698ca,repair,-0.378,-1.722,-0.129,,,1046851
r16,2abbba8,repair,-0.292,-1.146,-0.129,,,1047317
r17,ace5d1d + clock stage,clock tree,-0.372,-1.550,0.045,,,
r18,be71879 (RTL ace5d1d),global route (stopped in repair),-3.083,-45.339,-0.078,0,,
r19,ace5d1d + solver region,repair,-1.734,-24.978,-0.110,,,1044412
r20,c5cf299 + stages of a947e8e,global route,-0.293,-0.461,0.063,0,,1050304
r21,c5cf299 + stages of a947e8e,detailed route,,,,0,0,
r22,r21 database + sign-off of 4d75e2a,whole sign-off (drc stopped),-1.170,-26.37,-0.153,0,0,
r23,4d75e2a stages + 44e4842 ECO and final + 8711dc4 sign-off,whole sign-off,-1.430,-34.72,-0.155,0,0,1218134
r24,a1d8efd + 6cbf898,global route (congested after repair),,,,,,
r24b,8711dc4 stages + 2fbc4cb sign-off,whole sign-off,-1.330,-21.09,-0.125,0,0,1219944
r25,072412d,global route (stopped after 558 overflow rounds),,,,3359 after 3 rounds,,
r26,e21419f,whole sign-off (FAIL: 293 clock opens after the ECO),-1.612,-14.87,-0.010,0,516 routing markers,1190500
r27,43b415a (24db8f6 from scan hold),whole sign-off (FAIL: setup -0.275 ns; rtl routing drc lvs met),-0.275,-57.87,-0.148 (scan) +0.092 (func),0,0,1182657
r28,3394fd8 (782411e from the ECO),whole sign-off (FAIL: setup -0.253 ns after the ECO; electrical 22 slew pins at slow),-0.253,-0.886,+0.047 (scan) +0.085 (func),0,0,1178157
r29,7f92b55 (r28's stages to detailed route),ECO stage (stopped before sign-off),+0.151 (ECO extraction),0,+0.039 (scan) +0.093 (func),,,
r30,d21ff63 (r28's stages to detailed route),whole sign-off (FAIL on r27's pending rows; open: electrical 7 slew pins),+0.151,0,+0.042 (scan) +0.090 (func),0,0,1176444
r31,a384baa (r28's stages to detailed route),whole sign-off (FAIL only on r30's electrical pending row; all 29 other checks pass),+0.151,0,+0.041 (scan) +0.092 (func),0,0,1176865
r32,72af4d2,scan hold stage (stopped to make room for r33),,,,,,
r33,072788a (3edea74 from detailed routing),whole sign-off (PASS; project scripts fail: 103 trunk stubs; current density 1.058 at a cell-pin finger as a tool item),+0.151,0,+0.041 (scan) +0.091 (func),0,0,1176865
r34,d594ddd,whole sign-off from an empty build folder (PASS; project scripts fail: 103 trunk stubs; current density 1.058 at a cell-pin finger as a tool item),+0.151,0,+0.041 (scan) +0.091 (func),0,0,1176865
r35,d42e431 (release-1.1),whole sign-off and views from an empty build folder (PASS; project scripts: 103 trunk stubs fail; current density passes at 0.676),+0.151,0,+0.041 (scan) +0.091 (func),0,0,1176865
r36,f968c99,global routing (stopped: DPL-0036 on three hold delay cells),-0.367 (before repair),-7.284,-0.043 (before repair),0,,
r37,fbd6c90,global routing (stopped: DPL-0036 inside the hold repair on three delay cells in channel_east_a),-0.367 (before repair),-7.284,-0.043 (before repair),0,,
r38,41c2645 (from r37 scan-hold),global routing done then stopped in detailed routing (setup -5.272 after the hold repair moved cells up to 189 um),-5.272,-41.420,+0.082,0,,
r39,5dd0288 draft (from r37 scan-hold),global routing (crash: signal 11 in the router callback after a hold repair on placement estimates),,,,,,
r40,5dd0288 (from r37 scan-hold),detailed routing (stopped in its second antenna round by the session end; global routing -0.020 ns setup and no overflow),-0.020 (global routing),-0.020,-0.061 (global routing),0,,
r41,3dbf08c,ECO stage (stopped: its incremental global routing stayed in congestion rounds around 592 hold delay cells; detailed routing 0 violations),+0.199 (extracted before the ECO),0,-0.027 (extracted before the ECO),0 (global routing),0 (detailed routing),
r42,c8cde0d (from r41 scan-hold),global routing (stopped before detailed routing: setup -0.508 ns on the global routes after 805 hold delay cells),-0.508 (global routing),-0.569,+0.047 (global routing),0,,
r43,b2cedc3 (from r41 scan-hold),whole sign-off (SIGNOFF FAIL: scan hold -0.057 ns at fast; 2 bank 5 address slews; one clock net fanout 14; rx_data[10] crossing read as asynchronous; record),+0.103,0,-0.057 (scan) +0.055 (func),0,0,1181056
r44,ed99a1d (from r43 ECO),clock-copy stage (stopped by the session end before sign-off; scan hold +0.052 ns at fast on the scan pass's extraction),,,+0.052 (scan; ECO extraction),,,
r45,5505c77 then b933b6a (from r44 scan pass),partial sign-off (first pass: 343 clock nets open and rx_data[7] into the spi_sclk chain head -0.219 ns; second pass with every trunk rerouted: routing and parasitics passed and the same setup miss),-0.226,-0.226,+0.052,0 (global routing),,
r46,ec07fb1 (from r43 ECO); sign-off at c8aee2c,whole sign-off (SIGNOFF PASS at c8aee2c; at ec07fb1 SIGNOFF OPEN on the rx_data[10] crossing),+0.102,0,+0.054,0 (global routing),0,1180984
r47,6ed50ef (empty build folder),whole sign-off and views (SIGNOFF PASS; stage files as in r46, the GDS apart from time stamps),+0.102,0,+0.054,0 (global routing),0,1180984
r48,563f31c (empty build folder),whole sign-off and views (SIGNOFF PASS; TopMetal2 ring sides 5 um apart for TM2.bR; netlist as in r47),+0.102,0,+0.054,0 (global routing),0,1180984
