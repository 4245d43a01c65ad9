run,outline,change,stage,wns_func_ns,tns_func_ns,hold_ns,wns_shift_ns,overflow,drc,cell_area_um2,utilization_pct,spine_pct,record
outline1,2280.72 x 1520.48,flow as first committed,place,0.781,0.000,0.365,16.677,n/a,n/a,591940,54.40,75.2,place-first-outline
outline1-dp,2280.72 x 1520.48,fences rebuilt by cone before legalization,place,1.403,0.000,0.365,15.403,n/a,n/a,594379,54.62,72.8,fence-membership
outline2,2382.72 x 1588.48,584 rows from the outline1 area,place,-1.738,-1.984,0.466,12.262,n/a,n/a,592282,42.50,53.7,fence-membership
outline2b,2382.72 x 1588.48,fences by place after global placement,place,1.408,0.000,0.351,17.181,n/a,n/a,599663,43.03,54.7,fence-membership
outline2c,2382.72 x 1588.48,nearest side of SRAM keep-outs and core edge,place,2.127,0.000,0.351,17.187,n/a,n/a,599172,42.99,54.6,fence-membership
outline3,2390.88 x 1593.92,586 rows from the outline2c area,place,1.973,0.000,0.444,17.160,n/a,n/a,600042,42.27,53.4,place-new-outline
ci,2390.88 x 1593.92,make ci from an empty build folder (169 s),place,1.973,0.000,0.444,17.160,n/a,n/a,600042,42.27,53.4,place-new-outline
drop1,2390.88 x 1593.92,drop revision in the committed outline,place,0.719,0.000,0.369,17.580,n/a,n/a,636437,44.84,53.9,drop-place
base-drop1,2390.88 x 1593.92,base beside drop1 in the same build folder,place,1.973,0.000,0.444,17.160,n/a,n/a,600042,42.27,53.4,drop-place
drop2,2382.72 x 1588.48,584 rows from the drop1 area (trial outline),place,1.095,0.000,0.351,17.175,n/a,n/a,633377,45.45,54.8,drop-place
base-drop2,2382.72 x 1588.48,base beside drop2,place,2.127,0.000,0.351,17.187,n/a,n/a,599172,42.99,54.6,drop-place
drop3,2378.64 x 1585.76,583 rows from the drop2 area (trial outline),place,1.224,0.000,0.455,17.150,n/a,n/a,628002,45.48,55.3,drop-place
base-drop3,2378.64 x 1585.76,base beside drop3,place,1.071,0.000,0.444,16.720,n/a,n/a,582286,42.17,54.4,drop-place
route0,2390.88 x 1593.92,committed fences through the clock tree and global routing,grt,n/a,n/a,n/a,n/a,32% of die,n/a,600042,42.27,53.4,first-signoff
route1,2390.88 x 1593.92,SPINE_JOBS=1 routed and signed off (structure electrical record failed),route,0.853,0.000,0.098,16.643,0,0,557219,39.50,64.0,first-signoff
route2,2390.88 x 1593.92,repair at global routing and after the tree; supply fed at strap ends,route,0.688,0.000,0.119,16.404,0,0,560493,39.50,64.0,first-signoff
clock0,2390.88 x 1593.92,stock tree with 0.3 ns skew bound and gate copies (current netlist),cts,2.200,0.000,0.150,n/a,n/a,n/a,n/a,n/a,n/a,clock-tree
clock0-route,2390.88 x 1593.92,clock0 routed,route,1.745,0.000,0.072,n/a,n/a,n/a,n/a,n/a,n/a,clock-tree
clock1,2390.88 x 1593.92,leaf slew aim 0.25 ns (-max_slew),cts,2.480,0.000,0.150,n/a,n/a,n/a,n/a,n/a,n/a,clock-tree
clock2,2390.88 x 1593.92,gates copied per group of 256 registers at the group centre,cts,2.110,0.000,0.150,n/a,n/a,n/a,n/a,n/a,n/a,clock-tree
clock3,2390.88 x 1593.92,rule on every clock level and clkbuf_16 root,cts,2.430,0.000,0.150,n/a,n/a,n/a,n/a,n/a,n/a,clock-tree
clock4,2390.88 x 1593.92,repair_clock_tree after the tree (judged by skew),cts,1.240,0.000,0.150,n/a,n/a,n/a,n/a,n/a,n/a,clock-tree
fences0,2390.88 x 1593.92,narrow slot read port with a combinational multiplexer (as jobbus1),grt,n/a,n/a,n/a,n/a,35% of die,n/a,601268,42.36,54.1,fences-route
fences1,2390.88 x 1593.92,slot read registered in the lane (9 flops on the free clock),grt,n/a,n/a,n/a,n/a,8% of die,n/a,585863,41.27,52.2,fences-route
route3,2390.88 x 1593.92,slot index registered in the lane (6 flops on the free clock),grt,n/a,n/a,n/a,n/a,3.2% of die,n/a,592155,40.15,51.0,fences-route
freeze-586,2390.88 x 1593.92,drop with the narrow job hand-off at the 586-row outline,place,n/a,n/a,n/a,n/a,n/a,n/a,625470,44.06,54.1,outline
freeze-582,2374.56 x 1583.04,582 rows from the freeze-586 drop area,place,n/a,n/a,n/a,n/a,n/a,n/a,613402,44.82,54.7,outline
freeze-580,2366.40 x 1577.60,580 rows from the freeze-582 drop area,place,n/a,n/a,n/a,n/a,n/a,n/a,619907,46.15,56.4,outline
freeze-581,2370.48 x 1580.32,581 rows: the drop at most 46% (frozen outline),place,n/a,n/a,n/a,n/a,n/a,n/a,611506,45.10,55.0,outline
freeze-581-base,2370.48 x 1580.32,base in the frozen outline,place,n/a,n/a,n/a,n/a,n/a,n/a,571319,42.13,54.4,outline
frozen-581,2370.48 x 1580.32,base at the frozen outline and RTL (README picture),place,0.054,0.000,n/a,n/a,n/a,n/a,568957,41.96,53.7,outline
route4,2370.48 x 1580.32,frozen outline; whole sign-off: electrical and record failed,route,0.497,0.000,0.132,n/a,0 short (4.2% over adjusted),0,577720,41.96,53.7,fences-route
eco1,2370.48 x 1580.32,slew and load repair on the route4 layout (flow/eco_electrical.tcl),eco,0.190,0.000,n/a,n/a,n/a,0,n/a,41.96,53.7,eco-electrical
eco2,2370.48 x 1580.32,eco1 with the PDK's max extraction rules (sign-off electrical 75 slew misses),eco,n/a,n/a,n/a,n/a,n/a,0,n/a,41.96,53.7,eco-electrical
eco3,2370.48 x 1580.32,eco2 repairing on sign-off's SPEF (30 slew misses; setup -0.542 ns),eco,-0.542,-1.240,n/a,n/a,n/a,0,n/a,41.96,53.7,eco-electrical
route4-record,2370.48 x 1580.32,route4 sign-off again with --record: 28 passed; electrical open (pending),route,0.497,0.000,0.132,n/a,0 short,0,577723,41.96,53.7,fences-route
route5,2370.48 x 1580.32,slew and load repair margins 50% and 30% at global routing; SIGNOFF PASS,signoff,1.136,0.000,0.133,15.287,0 short,0,597203,41.96,53.7,route5-signoff
clean-418ed45,2370.48 x 1580.32,make signoff from a clean checkout: SIGNOFF PASS and every own check,signoff,1.136,0.000,0.133,15.287,0 short,0,597203,41.96,53.7,route5-signoff
trunk1,2370.48 x 1580.32,designed clock trunk; lane gates at the channel crossings; leaves with the tree builder's rule,global route,n/a,n/a,n/a,n/a,GRT-0232 (up to 158% near the crossings),n/a,n/a,41.96,53.7,clock-trunk
trunk2,2370.48 x 1580.32,leaves without a non-default rule,route,n/a,n/a,n/a,n/a,0 short,0,n/a,41.96,53.7,clock-trunk
trunk3,2370.48 x 1580.32,one trunk stage; SRAM taps of their own; lane gates at the spine's edge; delay-buffer pads,route,n/a,n/a,n/a,n/a,0 short,0,n/a,41.96,53.7,clock-trunk
trunk4,2370.48 x 1580.32,two hub inverters; pads legalized before each measure; metal fill,signoff,1.321,0.000,0.131,15.540,0 short,0,598702,41.96,53.7,clock-trunk
trunk5,2370.48 x 1580.32,slew repair again after antenna repair at global routing (sign-off stopped after electrical: 62 pins over),route,n/a,n/a,n/a,n/a,0 short,0,n/a,41.96,53.7,trunk-signoff
trunk6,2370.48 x 1580.32,antenna repair with diodes only (electrical: 19 pins over),route,n/a,n/a,n/a,n/a,0 short,0,n/a,41.96,53.7,trunk-signoff
trunk7,2370.48 x 1580.32,repair on the detailed routes; fill on its layers; 30 checks passed (frozen table named the base itself),signoff,1.321,0.000,0.131,15.540,0 short,0,599279,41.96,53.7,trunk-signoff
clean-4cedb55,2370.48 x 1580.32,make signoff from a clean checkout of commit 4cedb55: SIGNOFF PASS (29 passed) and every own check,signoff,1.321,0.000,0.131,15.540,0 short,0,599279,41.96,53.7,trunk-signoff
clean-1193837,2370.48 x 1580.32,make signoff from a clean checkout of commit 1193837: same DEF as clean-4cedb55; SIGNOFF PASS (29 passed) and every own check,signoff,1.321,0.000,0.131,15.540,0 short,0,599279,41.96,53.7,trunk-signoff
drop-route1,2370.48 x 1580.32,drop through make REV=drop signoff in the clean checkout of 4cedb55: global routing stopped (GRT-0116),global route,n/a,n/a,n/a,n/a,GRT-0116 (up to 245% near 1794/690),n/a,n/a,n/a,n/a,drop-route
drop-route2,2370.48 x 1580.32,make REV=drop route at 1193837: the documentation patch of the series no longer applied,sources,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,drop-route
drop-route3,2370.48 x 1580.32,drop with its four filters placed in the spine (trial; not committed),global route,n/a,n/a,n/a,n/a,GRT-0116 (up to 232% near 925/842),n/a,n/a,n/a,n/a,drop-route
drop-route4,2370.48 x 1580.32,drop with its filters in a region beside the input stage (trial; not committed),global route,n/a,n/a,n/a,n/a,GRT-0116 (up to 149% near 911/842),n/a,n/a,n/a,n/a,drop-route
edge1,2370.48 x 1580.32,base with the edge channels under a hard blockage and without rows (trial),route,n/a,n/a,n/a,n/a,0 (146% at 1890.6/690; 2.8% of die over),0,n/a,n/a,n/a,drop-route
edge2,2370.48 x 1580.32,drop with the edge channels under a hard blockage and without rows (trial),route,n/a,n/a,n/a,n/a,0 (142% at 1890.6/690; 2.3% of die over),0,604331,44.57,53.9,drop-route
edge3,2370.48 x 1580.32,edge2 and the filters in a region beside the input stage (trial),global route,n/a,n/a,n/a,n/a,GRT-0116 (169% at 924.6/841.8),n/a,n/a,n/a,n/a,drop-route
gate1,2370.48 x 1580.32,edge2 with the lane gates at the channel crossings (trial; slack and electrical only: electrical failed),route,0.178,0.000,0.141,n/a,0 (149% at 1890.6/690; 2.3% of die over),0,n/a,n/a,n/a,drop-route
gate2,2370.48 x 1580.32,edge1 with the lane gates at the channel crossings (trial; slack and electrical only: electrical failed),route,0.260,0.000,0.141,n/a,0 (147% at 1890.6/690; 3.3% of die over),0,n/a,n/a,n/a,drop-route
gate3,2370.48 x 1580.32,gate1 with a slew aim of 0.25 ns for the tree builder (trial),route,n/a,n/a,n/a,n/a,0 (143%; 2.2% of die over),0,n/a,n/a,n/a,drop-route
fence1,2370.48 x 1580.32,drop with the port-1 capture registers fenced in the edge channels (trial; clock insertion 3.612 ns at ss),route,n/a,n/a,n/a,n/a,0 (138% at 427.8/841.8; 3.6% of die over),0,n/a,n/a,n/a,drop-route
fence2,2370.48 x 1580.32,base with the port-1 capture registers fenced in the edge channels (trial),route,n/a,n/a,n/a,n/a,0 (135% at 427.8/841.8; 3.4% of die over),0,n/a,n/a,n/a,drop-route
soft1,2370.48 x 1580.32,drop with a soft blockage over the edge channels and rows kept and lane gates at the crossings (trial; slack and electrical passed),route,1.191,0.000,0.131,n/a,0 (147% at 1890.6/690; 4.7% of die over),0,609168,44.93,54.5,drop-route
clean-600528a,2370.48 x 1580.32,make signoff from a clean checkout of commit 600528a: the base's global routing stopped (GRT-0232) after the repair at global routing,global route,n/a,n/a,n/a,n/a,GRT-0232 (268% at 1794/690),n/a,n/a,n/a,n/a,drop-route
wide1,2370.48 x 1580.32,base with edge channels of 20 um and column channels of 100 um; lane gates at the crossings (trial; clock 3.510 ns at ss),route,n/a,n/a,n/a,n/a,0 (159% at 1918.2/690; 3.7% of die over),0,n/a,n/a,n/a,drop-route
column1,2370.48 x 1580.32,wide1 with the lane gates at their registers' centroid in the column channel (trial; clock 3.475 ns),route,n/a,n/a,n/a,n/a,0 (160%; 3.7% of die over),0,n/a,n/a,n/a,drop-route
column2,2370.48 x 1580.32,drop as column1 (trial; clock 3.603 ns; one solver tree 1.65 ns),route,n/a,n/a,n/a,n/a,0 (136% at 427.8/690; 2.9% of die over),0,n/a,n/a,n/a,drop-route
notiming1,2370.48 x 1580.32,column2 with the tree built without the data paths (trial; clock 3.212 ns),route,n/a,n/a,n/a,n/a,0 (134%; 2.9% of die over),0,n/a,n/a,n/a,drop-route
notiming2,2370.48 x 1580.32,column1 with the tree built without the data paths (trial; clock 3.470 ns),route,n/a,n/a,n/a,n/a,0 (161%; 3.8% of die over),0,n/a,n/a,n/a,drop-route
cluster1,2370.48 x 1580.32,notiming1 with leaf clusters of at most 20 sinks (trial; clock 3.284 ns),route,n/a,n/a,n/a,n/a,0 (135%; 2.9% of die over),0,n/a,n/a,n/a,drop-route
cluster2,2370.48 x 1580.32,notiming2 with leaf clusters of at most 20 sinks (trial; clock 3.418 ns),route,n/a,n/a,n/a,n/a,0 (157%; 4.0% of die over),0,n/a,n/a,n/a,drop-route
hub1,2370.48 x 1580.32,cluster1 with one hub inverter for each branch (trial; clock 3.274 ns; slack and electrical passed),route,0.692,0.000,0.139,n/a,0 (135%; 3.0% of die over),0,n/a,n/a,n/a,drop-route
hub2,2370.48 x 1580.32,cluster2 with one hub inverter for each branch (trial; clock 3.309 ns; one SRAM data pin 1.088 ns against 1.0),route,1.690,0.000,0.114,n/a,0 (155%; 4.0% of die over),0,n/a,n/a,n/a,drop-route
slew1,2370.48 x 1580.32,hub1 with the layout's slew limit at 0.9 ns and exact extraction in the routed repair (trial; clock 3.456 ns: padded SRAM taps late),route,1.247,0.000,0.103,n/a,0,0,n/a,n/a,n/a,drop-route
slew2,2370.48 x 1580.32,hub2 with the layout's slew limit at 0.9 ns and exact extraction in the routed repair (trial; clock 3.237 ns; slack and electrical passed),route,1.307,0.000,0.142,n/a,0,0,n/a,n/a,n/a,drop-route
pad1,2370.48 x 1580.32,slew1 with pads that stop 0.15 ns short of the latest leaf (trial; clock 3.242 ns; slack and electrical passed),route,1.562,0.000,0.129,n/a,0,0,n/a,n/a,n/a,drop-route
pad2,2370.48 x 1580.32,slew2 with pads that stop 0.15 ns short of the latest leaf (trial; clock 3.089 ns; slack and electrical passed),route,1.767,0.000,0.140,n/a,0,0,n/a,n/a,n/a,drop-route
clean-c79cced,2370.48 x 1580.32,make signoff from a clean checkout of commit c79cced: stopped during the base's sign-off once CI's floorplan check had failed on the same commit (base utilization 43.12% against 43.0%),signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,43.12,n/a,drop-route
slew3,2370.48 x 1580.32,pad2 with the 0.9 ns slew limit from global routing on and 1.0 ns at placement (trial; utilization 42.12% against 43.12% in slew2; clock 3.205 ns; slack and electrical passed),route,1.348,0.000,0.140,n/a,0 (134%; 4.0% of die over),0,n/a,42.12,n/a,drop-route
clean-e640ed0,2370.48 x 1580.32,make signoff from a clean checkout of commit e640ed0: base SIGNOFF PASS (28 passed) and every own check,signoff,1.348,0.000,0.140,15.348,0 (134% at 414/841.8; 4.0% of die over),0,603917,42.12,54.0,release-signoff
clean-e640ed0-drop,2370.48 x 1580.32,drop of the same run: SIGNOFF PASS (29 passed) with the patch series of 1aeec24 after a first sign-off failed its design and crossings checks; every own check passed,signoff,1.228,0.000,0.128,16.154,0 (134% at 414/841.8; 2.9% of die over),0,635125,44.78,54.0,release-signoff
release-055d212,2370.48 x 1580.32,make signoff SIGNOFF_ARGS=--release from a clean checkout of the release commit 055d212: base SIGNOFF PASS with the release bars (30 passed) and every own check; routed DEF identical to clean-e640ed0,signoff,1.348,0.000,0.140,15.348,0 (134% at 414/841.8; 4.0% of die over),0,603917,42.12,54.0,release-signoff
release-055d212-drop,2370.48 x 1580.32,drop of the same run: SIGNOFF PASS with the release bars (30 passed) and every own check; routed DEF identical to clean-e640ed0,signoff,1.228,0.000,0.128,16.154,0 (134% at 414/841.8; 2.9% of die over),0,635125,44.78,54.0,release-signoff
drop-mutants,2370.48 x 1580.32,the drop's bench coverage and mutant checks with case ecc_last_span added to its series: passed with no survivor but the two listed as equivalent (mutants 100% and 90% of control),bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release-signoff
meas-055d212,2370.48 x 1580.32,the 100 MHz grade's timing group (signoff --only timing) on the routed base of release-055d212 before any change: setup fails at 10.0 ns in 550 endpoints (557 by make endpoint-classes),timing,-0.631,-87.940,0.140,15.348,n/a,n/a,n/a,42.12,n/a,fast-grade
meas-055d212-drop,2370.48 x 1580.32,the same on the routed drop of release-055d212: 102 endpoints fail at 10.0 ns,timing,-0.772,-13.180,0.128,16.154,n/a,n/a,n/a,44.78,n/a,fast-grade
t1,2370.48 x 1580.32,trial: layout constraints at 10.0 ns with the RTL and floorplan unchanged; base routed; sign-off's timing group at 10.0 ns passed,route,0.580,0.000,0.128,16.633,n/a,0,n/a,42.75,n/a,fast-grade
t1-drop,2370.48 x 1580.32,trial t1's drop routed; setup at 10.0 ns in the flow's extraction,route,0.429,0.000,n/a,n/a,n/a,0,n/a,n/a,n/a,fast-grade
t2,2370.48 x 1580.32,trial: antenna repair after global routing with diodes only (853 diodes); the SRAM pin still over the rule in sign-off's model (1861 against 400 on met3); not kept,route,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,fast-grade
t3,2370.48 x 1580.32,trial: a diode beside each of the 456 SRAM input pins before legalization; the SRAM pin still over the rule (490 against 400 on met3); not kept,route,n/a,n/a,n/a,n/a,n/a,0,n/a,42.75,n/a,fast-grade
t4,2370.48 x 1580.32,trial: the route hook checks antennas by sign-off's model and buffers each pin over a rule; one buffer in the base and none in the drop; no pin over a rule,route,0.549,0.000,0.127,n/a,n/a,0,n/a,42.75,n/a,fast-grade
clean-7d9ab91,2370.48 x 1580.32,make signoff SIGNOFF_ARGS=--record from a clean checkout of commit 7d9ab91: base FAIL at 83.3 MHz (antenna: one SRAM pin at 944 against 400 on met3; 27 passed) and at 100 MHz (antenna and the power workload's period); stopped in the base's 100 MHz sign-off,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,42.75,n/a,fast-grade
clean-51ed7e5,2370.48 x 1580.32,make signoff SIGNOFF_ARGS=--record from a clean checkout of commit 51ed7e5: base SIGNOFF PASS at 83.3 MHz and at 100 MHz (28 passed each) and every own check; wns at 10.0 ns (+2.082 ns at 12.0 ns),signoff,0.580,0.000,0.128,16.633,n/a,0,599665,42.75,54.6,fast-grade
clean-51ed7e5-drop,2370.48 x 1580.32,drop of the same run: SIGNOFF PASS at 83.3 MHz and at 100 MHz (29 passed each) and every own check; wns at 10.0 ns (+1.948 ns at 12.0 ns),signoff,0.351,0.000,0.142,15.948,n/a,0,635215,45.23,54.6,fast-grade
release-9b8147b,2370.48 x 1580.32,make signoff SIGNOFF_ARGS=--release from a clean checkout of 9b8147b: base SIGNOFF PASS at both grades (30 passed each) and every own check; routed DEFs identical to clean-51ed7e5,signoff,0.580,0.000,0.128,16.633,n/a,0,599665,42.75,54.6,fast-grade
release-9b8147b-drop,2370.48 x 1580.32,drop of the same run: SIGNOFF FAIL at both grades on the record check alone (the committed record held release 1.0's drop rows and none at 100 MHz); 29 passed each; every own check passed,signoff,0.351,0.000,0.142,15.948,n/a,0,635215,45.23,54.6,fast-grade
record-drop-9b8147b,2370.48 x 1580.32,the drop's record written again at both grades (signoff --record with bench size placement routing power and the timing group) on the drop layout of release-9b8147b,signoff,0.351,0.000,0.142,n/a,n/a,n/a,635215,45.23,n/a,fast-grade
r10-base,2370.48 x 1580.32,release 1.0 rebuilt: make route from a clean checkout of 055d212; routed DEF identical to release-055d212,route,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,fast-grade
ci-9b8147b,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 9b8147b with an empty HOME: 12 of 12 steps passed in 290 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,fast-grade
ci-1a2de7f-full,2370.48 x 1580.32,.ci/run from a fresh clone of 1a2de7f while the disk was full: ci-flow and the three steps after it failed with No space left on device; the first release run of 1a2de7f was stopped for the same reason; build folders of earlier runs were removed,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,fast-grade
ci-1a2de7f,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 1a2de7f with an empty HOME after space was freed: 12 of 12 steps passed in 286 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,fast-grade
power-7d9ab91,2370.48 x 1580.32,the 100 MHz grade's power check alone (signoff --only power) on the base layout of clean-7d9ab91 with the workload at +period_ns=10.0: passed at 143.78 mW,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,fast-grade
release-1a2de7f,2370.48 x 1580.32,make signoff SIGNOFF_ARGS=--release from a clean checkout of the release commit 1a2de7f: base SIGNOFF PASS with the release bars at 83.3 MHz and 100 MHz (30 passed each) and every own check; routed DEF identical to clean-51ed7e5,signoff,0.580,0.000,0.128,16.633,n/a,0,599665,42.75,54.6,fast-grade
release-1a2de7f-drop,2370.48 x 1580.32,drop of the same run: SIGNOFF PASS with the release bars at 83.3 MHz and 100 MHz (30 passed each) and every own check; routed DEF identical to clean-51ed7e5,signoff,0.351,0.000,0.142,15.948,n/a,0,635215,45.23,54.6,fast-grade
ci-71878fa,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 71878fa with an empty HOME: 12 of 12 steps passed in 293 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,fast-grade
sdc-0252a1e,2370.48 x 1580.32,one functional SDC with the clk period a variable: sign-off's timing group on the release 1.1 layouts gives the same 40 figures at both grades for both revisions,timing,0.580,0.000,0.128,16.633,n/a,n/a,n/a,n/a,n/a,spares-eco1
rec12-db5b1e5,2370.48 x 1580.32,first record run with 85 spare clusters: base at 83.3 MHz FAIL drc only (ct.1_b: four mcon merged on sdfstp_1 SET_B); stopped,signoff,1.410,0.000,0.121,15.410,n/a,4,608142,42.39,54.1,spares-eco1
eco1-trials,2370.48 x 1580.32,metal-only route of eco1 on the drop: held special nets; e1 lost met4 of two tapped nets; e3 taps with cut pins left 5 violations; e4 whole-segment taps 0 violations; e5 to e7 slew mended by nearer spares and buf_4,eco,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,spares-eco1
eco4-threads,2370.48 x 1580.32,eco1 start record with 4 threads in a clean checkout: the drop came out with the recorded checksum,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
eco4-seed,2370.48 x 1580.32,eco1 start with OR_SEED 2: the stage stopped on the checksum as it must,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
r11-drop,2370.48 x 1580.32,make REV=drop route in a clean checkout of 1a2de7f: routed DEF byte for byte that of release-1a2de7f,route,n/a,n/a,n/a,n/a,n/a,0,635215,45.23,54.6,spares-eco1
mcon-base,2370.48 x 1580.32,base with the merged mcon cuts taken out and their met1 kept: sign-off routing drc and lvs pass (moving the via or removing it whole had left met1 notches),signoff,n/a,n/a,n/a,n/a,n/a,0,608142,42.39,54.1,spares-eco1
eco1-mutants-d4149c8,2370.48 x 1580.32,make eco1-mutants: 79 mutants of eco1's changed lines; 78 caught; 1 equivalent; none survived,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
record-07cbcba,2370.48 x 1580.32,make signoff SIGNOFF_ARGS=--record from clean checkouts of 07cbcba (one per revision): base SIGNOFF PASS at 83.3 and 100 MHz (29 passed each) and every own check,signoff,0.410,0.000,0.121,15.410,n/a,0,608142,42.39,54.1,spares-eco1
record-07cbcba-drop,2370.48 x 1580.32,drop of the same run: SIGNOFF PASS at both grades (29 passed each) and every own check,signoff,0.412,0.000,0.128,16.366,n/a,0,649520,45.23,54.5,spares-eco1
record-07cbcba-eco1,2370.48 x 1580.32,eco1 of the same run by its metal-only stage: SIGNOFF PASS at both grades (29 passed each) with frozen cells_added/removed/resized/moved 0 and met4 met5 unchanged; nets_rerouted 66; every own check,signoff,0.365,0.000,0.128,16.366,n/a,0,649520,45.23,54.5,spares-eco1
views-07cbcba,2370.48 x 1580.32,make views and check-views of every revision at both grades in the record run's build folders: 6 of 6 passed; check-views-damaged on eco1's 83.3 MHz views caught 10 of 10,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
ci-500c65a,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 500c65a with an empty HOME: 12 of 13 steps passed in 402 s; ci-flow's layout check listed the 85 tied spare flop clocks as unclocked registers,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
ci-1718e67,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 1718e67 with an empty HOME: 13 of 13 steps passed in 395 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
release-1718e67,2370.48 x 1580.32,make REV=base signoff SIGNOFF_ARGS=--release in a clean checkout of the release commit 1718e67: SIGNOFF PASS with the release bars at 83.3 and 100 MHz (30 passed each) and every own check; routed DEF identical to record-07cbcba,signoff,0.410,0.000,0.121,15.410,n/a,0,608142,42.39,54.1,spares-eco1
release-1718e67-drop,2370.48 x 1580.32,make REV=drop signoff SIGNOFF_ARGS=--release in its own clean checkout of 1718e67: SIGNOFF PASS at both grades (30 passed each) and every own check; routed DEF identical to record-07cbcba,signoff,0.412,0.000,0.128,16.366,n/a,0,649520,45.23,54.5,spares-eco1
release-1718e67-eco1,2370.48 x 1580.32,make REV=eco1 signoff SIGNOFF_ARGS=--release in its own clean checkout of 1718e67: SIGNOFF PASS at both grades (30 passed each) with the frozen check and every own check; routed DEF identical to record-07cbcba,signoff,0.365,0.000,0.128,16.366,n/a,0,649520,45.23,54.5,spares-eco1
ci-c89a02e,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of c89a02e (the release record) with an empty HOME: 13 of 13 steps passed in 304 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,spares-eco1
b0-route1,2370.48 x 1580.32,first layout of revision b0 (SRAM clock gates beside their macro pins; met1-only access to pins whose li1 hides an mcon): router 0 violations; 0 merged mcon; clock check pass (insertion 2.984 ns; skew 0.305 ns at ss),route,n/a,n/a,n/a,n/a,n/a,0,n/a,44.87,54.3,b0-power
b0-signoff1,2370.48 x 1580.32,make REV=b0 signoff in the project's build folder: 29 passed at both grades (power 87.7 and 104.9 mW); record FAIL (no row yet); own four-state check FAIL on the gate assertions at the first clk edge before reset (X edge); fixed in d3e853f,signoff,0.290,0.000,0.137,15.794,n/a,0,647889,44.87,54.3,b0-power
released-rebuild,2370.48 x 1580.32,base drop and eco1 rebuilt in the project's build folder after b0's flow changes (base from its tree stage; drop; eco1 by its metal-only stage): routed DEFs byte for byte those of release-1718e67,route,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,b0-power
b0-compare-d3e853f,2370.48 x 1580.32,make b0-compare: 12 of 12 bench runs of eco1 and b0 equal cycle for cycle (939375 clk and 563625 pclk cycles; 2848 result words; 5333 register reads); 28 ID reads the only difference,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b0-power
b0-mutants-d3e853f,2370.48 x 1580.32,make b0-mutants: 82 mutants of b0's changed lines; 66 caught (3 by the gate assertion alone; 26 by both; 37 by the testbenches alone); 16 equivalent; none survived,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b0-power
record-d3e853f,2370.48 x 1580.32,make REV=b0 signoff SIGNOFF_ARGS=--record from a clean checkout of d3e853f: SIGNOFF PASS at both grades (29 passed each) and every own check; power 87.7 mW at 83.3 MHz and 104.9 mW at 100 MHz,signoff,0.290,0.000,0.137,15.794,n/a,0,647889,44.87,54.3,b0-power
views-b0,2370.48 x 1580.32,make views and check-views of b0 at both grades in the project's build folder (layout DEF equal to record-d3e853f's): 2 of 2 passed; check-views-damaged on b0's 83.3 MHz views caught 10 of 10,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b0-power
ci-ff61b87,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of ff61b87 with an empty HOME: 14 of 14 steps passed in 443 s (ci-b0 41 s),ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b0-power
release-ff61b87-oom,2370.48 x 1580.32,first attempt of the release run: four revisions side by side ran out of memory; the sign-off process of the 83.3 MHz runs of drop and eco1 and b0 and of b0's 100 MHz run was killed (no verdict); those runs made again in the same checkouts,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b0-power
release-ff61b87,2370.48 x 1580.32,make REV=base signoff SIGNOFF_ARGS=--release in a clean checkout of the release commit ff61b87: SIGNOFF PASS with the release bars at 83.3 and 100 MHz (30 passed each) and every own check; routed DEF identical to release-1718e67,signoff,0.410,0.000,0.121,15.410,n/a,0,608142,42.39,54.1,b0-power
release-ff61b87-drop,2370.48 x 1580.32,make REV=drop signoff SIGNOFF_ARGS=--release in its own clean checkout of ff61b87 (83.3 MHz made again after the memory stop): SIGNOFF PASS at both grades (30 passed each) and every own check; routed DEF identical to release-1718e67,signoff,0.412,0.000,0.128,16.366,n/a,0,649520,45.23,54.5,b0-power
release-ff61b87-eco1,2370.48 x 1580.32,make REV=eco1 signoff SIGNOFF_ARGS=--release in its own clean checkout of ff61b87 (83.3 MHz made again after the memory stop): SIGNOFF PASS at both grades (30 passed each) with the frozen check and every own check; routed DEF identical to release-1718e67,signoff,0.365,0.000,0.128,16.366,n/a,0,649520,45.23,54.5,b0-power
release-ff61b87-b0,2370.48 x 1580.32,make REV=b0 signoff SIGNOFF_ARGS=--release in its own clean checkout of ff61b87 (made again after the memory stop): SIGNOFF PASS at both grades (30 passed each) with the power goals and every own check; routed DEF identical to record-d3e853f,signoff,0.290,0.000,0.137,15.794,n/a,0,647889,44.87,54.3,b0-power
ci-ac84b6d,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of ac84b6d (the release record) with an empty HOME: 14 of 14 steps passed in 371 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,b0-power
c0-equiv-first,2370.48 x 1580.32,sign-off's equivalence check alone (--only equiv) on c0's first synthesized netlist before any layout (final netlist given as the floorplan's DEF: the synthesized netlist with taps and scan flops): 6 of 6 items passed in 13 s with scan_en and test_mode at 0,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-synth,2370.48 x 1580.32,make REV=c0 synth: 301 register clock gates (sdlclkp_4) over 3486 bits in banks of 8 to 16; 37 banks (367 bits) kept by b0's 100 MHz slack; 40014 cells against b0's 43503; every test enable on scan_en (gate check pass),synth,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-cts-trials,2370.48 x 1580.32,tree stage of c0 with the bank gates as the builder's sinks (4.347 ns at ss; sdlclkp_2 up to 32 bits) then sdlclkp_4 up to 16 bits (3.703 ns); trees below spread banks (skew 1.58 ns); gate copies and leaves of their own; clusters of 30 (3.33 ns); copies within 40 um (3.20 ns),cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-signoff1,2370.48 x 1580.32,attempt 1 (banks of 8 to 16; copies within 40 um): clock check 3.418 ns; sign-off at both grades 27 passed; clocks FAIL (14 registers at 197 ps against 150 ps at tt); goals FAIL (power 79.12 and 94.62 mW); record FAIL (no row),signoff,0.375,0.000,0.114,n/a,n/a,0,n/a,n/a,n/a,c0-power
c0-power2,2370.48 x 1580.32,attempt 2 (banks of 4 to 16 bits; 370 gates over 3963 bits): sign-off --only power at 83.3 MHz 77.155 mW; clock check 3.737 ns at ss over the cap,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-power3,2370.48 x 1580.32,attempt 3 (33 kept banks gated after attempt 1's layout showed 1.0 ns or more at 100 MHz): sign-off --only power at 83.3 MHz 77.41 mW; clock check 3.577 ns at ss over the cap,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-signoff2,2370.48 x 1580.32,attempt 1 with slow gates halved: clocks FAIL (7 registers at 165 ps at tt; their gate 190 um away); power 79.13 and 94.63 mW; stopped after the power check,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-signoff3,2370.48 x 1580.32,gates on the register nearest their registers' centre: clocks pass; 100 MHz setup FAIL by 0.069 ns (SRAM read into a kept bank) and slew FAIL by 8 ps at one pin; stopped,signoff,-0.069,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-record1,2370.48 x 1580.32,make REV=c0 signoff-revision SIGNOFF_ARGS=--record in the project's build folder (repair after routing with 0.15 ns setup and 30% slew margins): SIGNOFF OPEN at both grades (28 passed; goals open: power 79.09 and 94.57 mW); every own check pass (clock 3.439 ns and 0.482 ns at ss),signoff,0.024,0.000,0.136,16.086,n/a,0,635045,43.16,53.7,c0-power
c0-compare-3a52461,2370.48 x 1580.32,make c0-compare on c0's RTL (47 s); synthesized netlist (97 s) and routed netlist (234 s): 12 of 12 bench runs equal to b0's cycle for cycle each time (28 ID reads the only difference),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
released-c0,2370.48 x 1580.32,fresh clone of f481f0f: base; drop; b0 and eco1 rebuilt after c0's flow changes; every routed DEF byte for byte that of release-ff61b87,route,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,c0-power
damaged-ff61b87,2370.48 x 1580.32,clean checkouts of ff61b87 on the release 1.3 build folders: make views check-views check-views-damaged for base; drop; eco1 and b0 at both grades (8 of 8 pass; 10 of 10 damages caught each); make REV=b0 check-floorplan-damaged (9 of 9 caught); no layout stage run again,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
views-c0,2370.48 x 1580.32,make views and check-views of c0 at both grades in the project's build folder on the layout of c0-record1: 2 of 2 passed; check-views-damaged on c0's views caught 10 of 10 at each grade; check-floorplan-damaged on c0 caught 9 of 9,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
xcheck-netlist-ed8a39f,2370.48 x 1580.32,make xcheck-netlist (four-state check of the routed netlist with the kit's cell models; scan outputs left out): c0 pass (9 result words); b0 pass; c0 with one bank gate's enable left open FAIL (9 unknown result words),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
ci-f727546,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of f727546 (release 1.4) with an empty HOME: 15 of 15 steps passed in 501 s (ci-c0 new),ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
release-f727546,2370.48 x 1580.32,make REV=<rev> signoff SIGNOFF_ARGS=--release from a clean clone of f727546 for each revision (three at a time): base; drop; eco1 and b0 SIGNOFF PASS at both grades (30 passed each); c0 SIGNOFF FAIL at both grades (29 passed; goals failed: power 79.093 and 94.575 mW); every own check pass; DEFs of base; drop; eco1 and b0 equal to release-ff61b87 and c0's to c0-record1,signoff,0.024,0.000,0.136,16.086,n/a,0,635045,43.16,53.7,c0-power
ci-77f2662,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 77f2662 (the release record) with an empty HOME: 15 of 15 steps passed in 408 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-power
c0-base,2370.48 x 1580.32,c0-record1's RTL with c0's tree stage continued from the placement saved by the repair after placement (baseline): sign-off --only power 79.087 and 94.553 mW; clock check at the tree stage 3.293 ns and 0.332 ns skew at ss; routed 3.955 ns and 0.978 ns (a lone register 76 um from its bank gate copy); repair after placement added 616; removed 637; resized 5311 and moved 2021 cells,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c0-weight-trial,2370.48 x 1580.32,global placement of c0-base with a weight on bank gated clock nets: 20 on two banks (clockgate$_148 929.9 to 39.6 um; clockgate$_160 992.3 to 185.2 um); 5 and 20 on every bank: median half-perimeter 279.3 to 51.7 and 39.0 um; gates by the hook's 40 um groups 1033 to 487 and 381; setup after the repair at placement +1.090 and +0.988 ns against +0.955 ns,place,0.988,0.000,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c0-attempt4,2370.48 x 1580.32,attempt 4: must-repair pass gate (patch 0006) and a weight of 20 on every bank net; 304 bank gates and 89 copies; tree stage 3.197 ns and 0.335 ns at ss after the sub-unit gates' own pads (0.872 ns skew before); routed 3.330 ns; sign-off --only power 72.872 and 87.155 mW; sign-off at 83.3 MHz 27 passed with electrical FAIL (one list SRAM din pin at 1.313 ns) and the pending row to remove; 100 MHz stopped after slack passed,signoff,1.996,0.000,0.043,16.646,n/a,0,625501,43.28,53.9,c0-regate
c0-record2,2370.48 x 1580.32,make REV=c0 signoff-revision SIGNOFF_ARGS=--record in a build folder of its own: attempt 4 with the route stage's slew buffer; 27 passed at each grade with the RTL and mutant checks in error on a sampled value in a condition of the first port 1 check (fixed in 409785c; netlist unchanged); every other check pass; power 72.872 and 87.155 mW; setup +1.996 and +0.711 ns at ss; hold +0.043 ns at ff; every own check pass (clock 3.330 ns and 0.415 ns at ss),signoff,0.711,0.000,0.043,16.646,n/a,0,625501,43.28,53.9,c0-regate
c0-srccheck,2370.48 x 1580.32,sign-off --only design;structure;bench;coverage;rtl;mutants on the sources of 409785c against c0-record2's build: 6 of 6 passed,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c0-proof-93e0e2f,2370.48 x 1580.32,make c0-proof: induction k = 1 (29 s); covers reached; b0 against itself k = 1; done dropped from the request FAIL at step 13 on done; without invariants undecided (bound 20),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c0-gate-mutants,2370.48 x 1580.32,make c0-gate-mutants: 31 mutants of the must-repair gate's lines against 15 runs each: 15 caught; 16 equivalent; none survived,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c0-compare-record2,2370.48 x 1580.32,make c0-compare on c0's RTL (60 s); synthesized netlist (79 s) and routed netlist (187 s) of c0-record2: 12 of 12 bench runs equal to b0's each time (ID reads aside),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c0-equiv-synth,2370.48 x 1580.32,sign-off's equivalence check alone (--only equiv) on c0's synthesized netlist of the second round given as the floorplan's DEF (taps and scan flops in); run after attempt 4's layout: 6 of 6 items passed with scan_en and test_mode at 0,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
views-c0-record2,2370.48 x 1580.32,make views; check-views and check-views-damaged of c0 at both grades on c0-record2's layout: 2 of 2 passed; 11 of 11 damages caught at each grade (met3 fill deleted among them); check-floorplan-damaged 9 of 9,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
release-93e0e2f,2370.48 x 1580.32,make REV=<rev> signoff SIGNOFF_ARGS=--release from a clean clone of 93e0e2f for each revision (three at a time): base; drop; eco1; b0 and c0 SIGNOFF PASS at both grades (30 passed each); every own check pass (c0's proof among them); DEFs of base; drop; eco1 and b0 equal to release-f727546 and c0's to c0-record2,signoff,0.711,0.000,0.043,16.646,n/a,0,625501,43.28,53.9,c0-regate
ci-93e0e2f,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 93e0e2f (release 1.5) with an empty HOME: 15 of 15 steps passed in 485 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
ci-6eb122a,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 6eb122a (the release record) with an empty HOME: 15 of 15 steps passed in 499 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0-regate
c1-attempt1,2370.48 x 1580.32,c1's metal patch on c0's routed DEF (scratch copy): the routing session stopped; plane 3's ~start_q net (an inverter beside its a41o) has no met1 to met3 wire to tap,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c1-attempt2,2370.48 x 1580.32,another copy of ~start_q: the routing session stopped; cluster 40's inv_1 output walled in by held wires,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c1-attempt3,2370.48 x 1580.32,set term by and2: the detailed route left 14 violations (cluster 45's mux2 output walled in; shorts beside it and at cluster 40's o21ai); with plane 3 in cluster 38 one short at cluster 40 stayed after a second detailed route; with plane 0's o21ai from cluster 46 only marks on the cut tap segments were left,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c1-attempt4,2370.48 x 1580.32,first whole stage: router clean; eco check at 10.0 ns setup +0.189 ns into plane 0's flag; 31 slew and 4 load violations at ss; 2 antenna violations,eco,0.189,0.000,0.060,n/a,0,0,n/a,n/a,n/a,c1-metal
c1-attempt5,2370.48 x 1580.32,a21oi form of the flags; buffered flags and plane[1]; plane 1 on leaf 7; eco check: 1 slew violation (1.05 ns) and 1 antenna violation,eco,0.541,0.000,0.061,n/a,0,0,n/a,n/a,n/a,c1-metal
c1-attempt6,2370.48 x 1580.32,second repeater on plane 1's flag and a spare diode at two mux inputs: eco check passed (router; antennas; masks; slew; load; timing at both grades and corners),eco,0.541,0.000,0.061,n/a,0,0,n/a,n/a,n/a,c1-metal
c1-record1,2370.48 x 1580.32,make REV=c1 signoff-revision SIGNOFF_ARGS=--record from a clean clone of 50f8c7d: SIGNOFF PASS at both grades (29 passed each; the record check wrote c1's rows); the own checks failed on the scan shift alone (no chain list given),signoff,0.698,0.000,0.043,16.646,0,0,625501,n/a,n/a,c1-metal
c1-own-e116638,2370.48 x 1580.32,c1's own checks again on c1-record1's build after e116638: clock check; floorplan check of c0 and c1's scan items; chain trace; scan shift 8 of 8; four-state checks; gate test enables: all passed,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c0-gate-bound,2370.48 x 1580.32,make c0-gate-mutants with the bound on each must-repair gate's open cycles (tests/c0/pass_gate_bound.sv): 31 mutants; 29 caught; 2 equivalent; 0 survived (190 s); the bound seen failing on mutant 8,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,open-items
seed2-extra-benches,2370.48 x 1580.32,sign-off's mutants check with the review draw (seed 2) on the base with the start_latency and nodes_long runs: 29 of 30 and 20 of 20 caught (survivor 16); counting the twelve runs of design.json alone 28 of 30 and 19 of 20,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,open-items
c1-mutants,2370.48 x 1580.32,make c1-mutants: 79 mutants of c1's changed lines against the bench runs; the extra benches; the top smoke test and the flag probe: 79 caught; 0 survived (1343 runs; 398 s),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c1-compare-rtl,2370.48 x 1580.32,make c1-compare C1_SIDE=rtl: all 14 runs of c0 (design.json and the extra benches) give c0's result stream and register reads on c1's RTL cycle for cycle; ID and bit 27 aside (89 s); ecc_flag passes on c1,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c1-compare-synth,2370.48 x 1580.32,make c1-compare C1_SIDE=synth on c1-record1's synthesized netlist: 14 of 14 runs of c0 matched cycle for cycle; ID and bit 27 aside (138 s),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
c1-compare-route,2370.48 x 1580.32,make c1-compare C1_SIDE=route on c1-record1's routed netlist: 14 of 14 runs of c0 matched cycle for cycle; ID and bit 27 aside (364 s); ecc_flag passed,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
views-c1-record1,2370.48 x 1580.32,make REV=c1 views; check-views and check-views-damaged at both grades on c1-record1's layout: 2 of 2 passed; 11 of 11 damages caught at each grade,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c1-metal
release-9153f48,2370.48 x 1580.32,make REV=<rev> signoff SIGNOFF_ARGS=--release from a clean clone of 9153f48 for each revision (three at a time): base; drop; eco1; b0; c0 and c1 SIGNOFF PASS at both grades (30 passed each); every own check pass; DEFs of base; drop; eco1; b0 and c0 equal to release-93e0e2f and c1's to c1-record1,signoff,0.698,0.000,0.043,16.646,n/a,0,625501,43.28,53.9,releases
ci-9153f48,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 9153f48 (release 1.6) with an empty HOME; beside the release's sign-offs: 16 of 16 steps passed in 765 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,releases
ci-1caeb30,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 1caeb30 (the release record) with an empty HOME: 16 of 16 steps passed in 517 s,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,releases
bench-solve-load,2370.48 x 1580.32,the solve_load case at the end of the nodes run and the START latency checks at the end of rst_core: the bench (tb/run.sh) passes on base; drop; eco1; b0; c0; c1 and d0; the port trace of every other run unchanged on every revision; solve_load's region to last result word c1 67461 (30597 after the last beat); d0 53021 (16157); base 67444 (30580),function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
seed2-rst-core,2370.48 x 1580.32,sign-off's mutants check with the seed-2 draw on the base with the new rst_core: 29 of 30 and 20 of 20 caught with the extra bench (survivor 16); 29 of 30 and 19 of 20 by design.json's runs alone (survivor 109); mutant 17 caught by rst_core,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-synth,2419.44 x 1612.96,make REV=d0 synth and counts: 48009 logic cells and 8 SRAMs (13718 registers; 51064 logic cells by unit with the hierarchy kept),synthesis,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-trial-place1,2419.44 x 1612.96,d0's first outline (593 rows; outline.py for 690000 um2 at 46%): spine south half 60.6% (fails); solvers in their quarters 97.5; 97.4; 82.0; 87.0%,place,0.943,0.000,n/a,n/a,n/a,n/a,685616,45.42,59.9,d0-trial
d0-trial-place2,2431.68 x 1621.12,d0's outline from the placed area with both spine halves under 59% (596 rows): halves 59.3 and 57.4%; cells +0.34%; solvers 98.0; 96.8; 81.2; 87.6%,place,0.986,0.000,n/a,n/a,n/a,n/a,687946,44.42,58.3,d0-trial
d0-trial-incl,2431.68 x 1621.12,solvers in inclusive regions over their whole spine quarters (trial; scratch copy): GPL-0303; no rows left for the spine's other logic,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-trial-excl,2431.68 x 1621.12,make REV=d0 SOLVER_REGIONS=EXCLUSIVE (boxes at 60% level with the list SRAMs' data pins): solvers 100% in their quarters; solver loop -0.458 ns; SRAM port-1 read -1.034 ns,place,-1.034,n/a,n/a,n/a,n/a,n/a,712922,46.03,62.6,d0-trial
d0-trial-mid,2431.68 x 1621.12,exclusive solver boxes at 60% against the middle line (trial; scratch copy): solvers 100% in their quarters; repair removed 9966 buffers and inserted 7806,place,n/a,n/a,n/a,n/a,n/a,n/a,800458,51.68,73.3,d0-trial
d0-trial-scan,2431.68 x 1621.12,scan_en left unbuffered and held at 0 during global placement (trial; scratch copy): solvers 97.1; 94.4; 83.0; 83.4% in their quarters,place,n/a,n/a,n/a,n/a,n/a,n/a,688422,44.45,58.3,d0-trial
d0-record1,2431.68 x 1621.12,make REV=d0 signoff-revision SIGNOFF_ARGS=--record from a clean clone of 34bb8f5: SIGNOFF PASS at both grades (28 passed each); power 72.600 and 86.821 mW; insertion 3.352 ns at ss (check); own checks: floorplan fails on solvers 2 and 3 (81.2 and 87.6%); the rest pass; DEF 595257ec,signoff,0.512,0.000,0.139,16.951,4249,0,722906,44.42,58.3,d0-trial
d0-compare-rtl,2431.68 x 1621.12,make d0-compare D0_SIDE=rtl: 15 of 15 runs matched region by region (157 regions; 29 cut; 3182 words) in 89 s,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-compare-synth,2431.68 x 1621.12,make d0-compare D0_SIDE=synth on d0's synthesized netlist: 15 of 15 runs matched in 149 s,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-compare-route,2431.68 x 1621.12,make d0-compare D0_SIDE=route on d0-record1's routed netlist: 15 of 15 runs matched in 265 s,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-mutants,2431.68 x 1621.12,make d0-mutants: 36 of 36 caught (LANES 4 to 3 by the solve_load tail bound) in 318 s,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
ci-b57cac5,2370.48 x 1580.32,make ci through .ci/run from a fresh clone of b57cac5 with an empty HOME; beside sign-off runs: 17 of 17 steps passed in 850 s (ci-d0 272 s),ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-trial-weight,2431.68 x 1621.12,weight 3 at global placement on the 15120 nets among one solver's cells and unnamed cells (trial; scratch copy): solvers 96.6; 95.3; 83.2; 86.4% in their quarters; spine south half 60.2%,place,n/a,n/a,n/a,n/a,n/a,n/a,689431,44.51,58.7,d0-trial
d0-fp-damaged,2431.68 x 1621.12,make REV=d0 check-floorplan-damaged on d0-record1's placement: 12 of 12 damages caught (the ten spare damages; solver-out-of-quarter; die-widened) beside the two solver misses of the undamaged layout,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-record2,2431.68 x 1621.12,make REV=d0 signoff-revision from a clean clone of 74bfdfa (the freeze goals in d0's settings): SIGNOFF PASS at both grades (29 passed each; goals 5 of 5; record 18 of 18); DEF 595257ec as d0-record1; own checks as d0-record1 (floorplan fails on solvers 2 and 3; the rest pass); 37 min,signoff,0.512,0.000,0.139,16.951,4249,0,722906,44.42,58.3,d0-trial
released-defs-0c992b1,2370.48 x 1580.32,make REV=<rev> route from a clean clone of 0c992b1 for base; drop; eco1; b0; c0 and c1 (8 threads): every routed DEF equal byte for byte to release 1.6's (93e81060; a71ae31a; 77209f7c; 4806b4bb; b1b63d48; 103d90ec),route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
bench17-0c992b1,2370.48 x 1580.32,make REV=base and REV=c1 signoff-revision SIGNOFF_CONFIGS=repair_analyzer from a clean clone of 0c992b1 (the new testbench with solve_load and the rst_core START checks): SIGNOFF PASS at 83.3 MHz for both (30 passed each; gatesim 24 of 24; record 18 of 18 with the new bench rows); own checks pass,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
ci-08555ba,2370.48 x 1580.32,.ci/run (make ci) from a fresh clone of 08555ba with an empty HOME: 17 of 17 steps passed in 879 s (ci-d0 276 s),ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d0-trial
d0-trial-strip,2431.68 x 1621.12,the fences of planes 2 and 3 ending at the north SRAMs' halo so that the north margin strips take the spine's logic (trial; scratch copy): solvers 98.1; 96.8; 81.2; 87.7% in their quarters; spine north half 57.2%; repair's final WNS +0.198 ns,place,n/a,n/a,n/a,n/a,n/a,n/a,687085,44.36,58.2,d0-trial
