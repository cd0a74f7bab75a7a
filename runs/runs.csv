run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bank-s1,2026-12-20,b15bf57,bank,synth,-16,,,,,26872.2,14679,draft bank RTL before its commit; first synthesis at SS 889 ps; area and cells with the 20 SRAMs; SLVT 21.5%; the estimate misses only on output rd_valid
bank-p1,2026-12-20,b15bf57,bank,place,-844.2,-752712.1,-0.4,0.0993,,2814.9,21491,flow in the working tree; no setup repair at placement; upper tier of pair 2 open; see bank_place_open_tier.rst
bank-p2,2026-12-20,b15bf57,bank,place,-363.1,-229068.1,-0.4,,,2715.5,20721,setup repair before detailed placement; decoders still drawn into the open upper tier
bank-p3,2026-12-20,b15bf57,bank,place,0.0,0.0,-0.5,,,2448.3,17802,upper tier of pair 2 closed; worst setup +25.0
bank-s2,2026-12-20,2fb3d8c,bank,synth,-16,,,,,26890.9,14434,committed bank RTL with per-word merge selects and per-column sub-bank selects
bank-p4,2026-12-20,2fb3d8c,bank,place,-34.5,-178.1,1.1,0.0991,,2444.3,17499,worst paths from cmd_valid through logic to access_merge_select; see bank_place_interface.rst
bank-s3,2026-12-20,e2de70b,bank,synth,-16,,,,,26861.2,14144,with uncommitted encoder and package edits of others in the working tree; SLVT 12.9%
bank-p5,2026-12-20,e2de70b,bank,place,-22.8,-172.3,2.8,0.0994,,2418.3,17115,netlist of bank-s3; scan_en port buffer; utilization 52.08%; see bank_place_interface.rst
bank-q1,2026-12-20,e2de70b,bank,equivalence,,,,,,,,placed netlist of bank-p5 against its RTL with scan_en=0: EQUIVALENT; one XOR made XNOR by hand: NOT-EQUIVALENT
bank-x0,2026-12-20,b15bf57,bank,early,,,,,,,,signoff --early on bank-p3 with the configuration as committed: SIGNOFF FAIL only in sdc (input_delay; output_delay; driver; load: no [[timing.port]] for the bank)
bank-x1,2026-12-20,e2de70b,bank,early,,,,,,,,signoff --early on bank-p5 with the bank port limits in a scratch copy of the configuration: SIGNOFF PARTIAL
bank-s4,2026-12-20,a040865,bank,synth,-16,,,,,26890.9,14434,clean clone; SLVT 16.0%; build/strand_bank/synth.v
bank-p6,2026-12-20,a040865,bank,place,0.0,0.0,-0.1,0.0991,,2438.0,17416,clean clone; worst setup +0.6 from cmd_valid to access_merge_select; utilization 52.12%; build/strand_bank/3_place.def
bank-q2,2026-12-20,a040865,bank,equivalence,,,,,,,,placed netlist of bank-p6 against the RTL with scan_en=0: EQUIVALENT
bank-x2,2026-12-20,a040865,bank,early,,,,,,,,signoff --early on bank-p6 with the bank port limits in a scratch copy of the configuration: SIGNOFF PARTIAL
bank-m1,2026-12-20,a040865,bank,synth,-11,,,,,26489.1,12180,MERGE_ENTRIES=1 from a copy of the package
bank-m2,2026-12-20,a040865,bank,synth,-16,,,,,26890.9,14434,MERGE_ENTRIES=2 from a copy of the package
bank-m3,2026-12-20,a040865,bank,synth,-20,,,,,27271.2,16532,MERGE_ENTRIES=3 from a copy of the package
bank-m4,2026-12-20,a040865,bank,synth,-28,,,,,27681.8,18834,MERGE_ENTRIES=4 from a copy of the package
bank-p7,2026-12-20,4e67ddb,bank,place,0.0,0.0,-0.2,,,2445.9,16825,input register without clock gate and shallower encoder parity; worst setup +47.9; utilization 52.14%
top-s1,2026-12-20,684bf9e,top,synth,5,,,,,18530.2,52636,first synthesis of the top with the banks as black boxes; 21087 registers; 52442 cells neither buffers nor ties; latest path in_link to in_crd_req
top-p1,2026-12-20,6d73cfd,top,place,-1309.8,-1805933.9,,,,,,flow and RTL in the working tree; bank abstract 275.4 x 190.08 with budget Liberty; no fence; every cell in the west column; see top_place_trial.rst
top-p2,2026-12-20,338d391,top,place,-5895.1,-11352299.9,,,,,,egress registers alone fenced into the east column; egress gates left in the west
top-p3,2026-12-20,0658bff,top,place,-1765.4,-3459827.2,,,,,,fence takes the egress registers and the gates that serve only them
top-x1,2026-12-20,0658bff,top,early,,,,,,,,signoff --early on top-p3 with no bank views: SIGNOFF PARTIAL
top-p4,2026-12-20,a040865,top,place,-1413.6,-3858861.5,,,,13810.7,86423,outline 660.096 x 400.68 for the 194.4 um bank; start utilization 52.3%
top-p5,2026-12-20,c31202f,top,place,-931.4,-521673.9,,,,,,setup repair before detailed placement
top-p6,2026-12-20,6d08e92,top,place,-1593.5,-674066.0,,,,,,no setup check on the scan ports in func mode
top-p7,2026-12-20,d6daf13,top,place,-1961.6,-983568.2,,,,,,cells legalized before the repair; up to 210 um of displacement
top-pA,2026-12-20,d6daf13,top,place,-787.4,-1789111.6,,0.0927,,,,top-p7 without routability-driven placement
top-pB,2026-12-20,d6daf13,top,place,-1743.4,-3681406.7,,0.0972,,,,top-pA without timing-driven placement
top-pC,2026-12-20,d6daf13,top,place,-1593.5,-674066.0,,0.0957,,,,top-p6 again from the netlist of top-pA; same to the picosecond
top-pD,2026-12-20,d6daf13,top,place,-789.5,-1251595.6,,0.0927,,,,top-pC without routability-driven placement
top-gA,2026-12-20,d6daf13,top,grt,-1996.3,-3700486.6,,,,,,global route of top-pA: 16% of the die over capacity; up to 660% at (631.6 206.3)
top-gC,2026-12-20,d6daf13,top,grt,-1940.9,-1957883.4,,,,,,global route of top-pC: 5% of the die over capacity; up to 439% at (643.0 206.3)
top-gD,2026-12-20,d6daf13,top,grt,-1617.0,-3143016.4,,,,,,global route of top-pD: 14% of the die over capacity; up to 849% at (644.1 206.3)
top-p8,2026-12-20,d6daf13,top,place,-1593.5,-674066.0,,,,12774.2,75742,top-pC through the make rules
top-x2,2026-12-20,4e67ddb,top,early,,,,,,,,signoff --early on top-p8 with the bank's views: SIGNOFF PARTIAL
top-p9,2026-12-20,4e67ddb,top,place,-615.3,-1005579.2,,0.0903,,,,bank views from build/strand_bank/views; 1719 repair buffers on barred xp cells
top-s2,2026-12-20,a721e0b,top,synth,1,,,,,18739.0,53252,synthesis of the current database; 21642 registers; SLVT 4.7%
top-pE,2026-12-20,a721e0b,top,place,-511.1,-739425.7,,,,,,barred cells kept out of the floorplan and placement repairs; make rules stop at 360 s so run directly
top-pF,2026-12-20,a721e0b,top,place,-813.3,-719293.7,,,,,,top-pE with the cells legalized before the repair
top-pG,2026-12-20,a721e0b,top,place,-1008.3,-1037700.7,,,,,,top-pE with global placement to 5% overflow
top-x3,2026-12-20,a721e0b,top,early,,,,,,,,signoff --early on top-pE: SIGNOFF PARTIAL; 5 checks passed
top-pH,2026-12-20,a721e0b,top,place,-520.6,-802620.7,,0.0982,,13029.6,70784,outline 662.364 x 400.68 for 52.0% on top-s2; start 51.7% after repair; build/strand_slice/3_place.def
top-x4,2026-12-20,a721e0b,top,early,,,,,,,,signoff --early on top-pH with the bank's views: SIGNOFF PARTIAL; lock placement exceptions constrained sdc passed
top-pI,2026-12-20,117f097,top,place,-562.4,-1339058.7,,,,,,top-pH with the east column at 19.98 um and the west at 79.596 um
top-pJ,2026-12-20,117f097,top,place,-519.6,-1345478.8,,,,,,top-pH with a placement density of 0.70
top-p10,2026-12-20,5f07ff4,top,place,-490.2,-452228.2,,,,,,egress room beside issue; read buses merged by valid; header registered in the egress; repair's own figure -200.7 ps and 121 ends; see top_place_return_stage.rst
top-p11,2026-12-20,5f07ff4,top,place,-970.8,-1140101.9,,,,,,top-p10 with repair_design -max_wire_length 120 before the setup repair; worse at the output ports; taken back
bank-c1,2026-12-20,4e67ddb,bank,cts,-723.3,-539347.3,-524.1,,,3102.9,23371,flow in the working tree; SRAM clock pins off during the tree and then on the nearest leaf net (some behind clock gates); taken back
bank-c2,2026-12-20,4e67ddb,bank,cts,-5.2,-44.0,-4.9,,,2683.9,19321,a BUFx4 at each SRAM clock pin balanced with the registers; insertion 330 ps at SS
bank-c3,2026-12-20,4e67ddb,bank,cts,9.1,0.0,4.3,,,2652.0,19186,SLVT BUFx12/16f/24 tree and the SRAM clock buffers at the foot of the pin edge; insertion 258 ps at SS
bank-r1,2026-12-20,4e67ddb,bank,route,6.0,0.0,8.6,0,0,2825.4,20505,netlist of bank-c3 routed; hold buffers 9.8% of cell area; flow timing on extracted wires
bank-so1,2026-12-20,4e67ddb,bank,signoff,6.0,,5.7,,10,2825.4,20505,whole run on bank-r1: SIGNOFF FAIL in routing (10 M4 spacing at stacked SRAMs) gatesim mutants (83.3%) record; see bank_route_signoff.rst
bank-g2,2026-12-20,4e67ddb,bank,grt,,,,117,,,,stacked SRAMs 0.048 um apart; one net to the SRAMs of two pairs routed across them; global route stopped
bank-r2,2026-12-20,4e67ddb,bank,route,2.2,0.0,-0.5,0,0,2728.6,20291,SRAMs 0.096 um apart; one buffer per pair on shared SRAM inputs; HB delay cells for hold; budgets read again at global route; hold buffers 6.9%; SLVT 48.9%
bank-so2,2026-12-20,4e67ddb,bank,signoff,2.5,0.0,-2.7,,0,2728.6,20291,logic timing layout decks project on bank-r2: SIGNOFF FAIL only in slack (hold at FF on 7 inputs); DRC LVS IR (0.77%) pass; figures recorded in signoff.csv
bank-so3,2026-12-20,4e67ddb,bank,signoff,,,,,,,,gatesim and mutants on bank-r2: mutants pass; gatesim 0 of 24 on assertions of the top's tag pipeline RTL from random starts
top-p12,2026-12-20,5f07ff4,top,place,-786.5,-1227635.4,,,,13446.4,75387,east port buffers and repair buffers joined to the egress fence; the scan chains' last flops were pulled into the fence with their scan_out ports; taken back
top-p13,2026-12-20,0dbcd9c,top,place,-907.4,-1511677.0,,,,13396.2,75134,only buffers join the fence; chain ends drive the east scan_out ports across the die with their functional loads on the same net
top-p14,2026-12-20,e7ba609,top,place,-637.6,-1501675.1,,,,13315.7,74053,scan_out driver beside each chain end; egress push data without a 512-bit select; a pre-tree latency of -230 ps on the bank clock pins counted the bank's insertion twice; taken back
top-p15,2026-12-20,e7ba609,top,place,-157.3,-43970.0,,,,13304.5,73575,soft channel blockages removed before the repair; legalization moved cells 0.3 um on average instead of 8.3
top-p16,2026-12-20,0577797,top,place,-91.1,-1141.6,,,,13118.0,71980,top-p15 without the double-counted latency and with hold left to the tree; 49 ends miss; utilization 54.0% after repair
bank-so4,2026-12-20,4e67ddb,bank,signoff,2.5,0.0,-2.7,,,2728.6,20291,slack alone on bank-r2: the same 7 ends; its FF parasitics timed in the flow's session gave sign-off's hold within 0.05 ps and hold up to 4.2 ps below the flow's extraction; see bank_eco_signoff.rst
bank-e1,2026-12-20,3ca2e42,bank,eco,2.2,0.0,3.7,,0,2730.8,20329,ECO on routed bank-r2: 38 SLVT HB1xp67 delay cells at data pins with incremental routing; 49 threshold raises for hold; Vt recovery by SS slack with a 15 ps margin; SLVT 10.3%; hold buffers 6.96%
bank-so5,2026-12-20,3ca2e42,bank,signoff,2.0,0.0,3.7,,,2730.8,20329,slack alone on bank-e1: hold at FF +3.7 ps and setup at SS +2.0 ps; failed only on the pending rows of hold that no longer fail
bank-so6,2026-12-20,3ca2e42,bank,signoff,,,,,,,,gatesim alone on bank-e1 after the top RTL's reset guard (0dbcd9c): 24 of 24 pass; failed only on its pending row
bank-so7,2026-12-20,3abca24,bank,signoff,2.0,0.0,3.7,,0,2730.8,20329,whole run on bank-e1: SIGNOFF PASS (27 checks); power 141.9 mW; IR 0.77%; figures recorded in signoff.csv
top-c1,2026-12-20,0577797,top,cts,-364.3,-134078.6,-175.1,,,14628.3,88855,H-tree root driving nodes and columns on one trunk; root stage 244 ps; top registers at 525 to 861 ps against 551 at the bank registers; 15657 hold buffers
top-c2,2026-12-20,0577797,top,cts,-515.2,-573043.6,-305.1,,,14701.1,87615,clock gates on a tap of their own hung below the column tree by the tree builder; taken back
top-c3,2026-12-20,0577797,top,cts,-274.9,-52619.0,17.2,,,14505.9,88194,"entry buffer at the clk pin; nodes feed bank, column and gate buffers; top registers 500 to 650 ps against 472 at the bank registers"
top-c4,2026-12-20,0577797,top,cts,-181.9,-12226.7,21.5,,,14419.4,86836,three delay buffers ahead of the bank pins; scan chains kept to one half of the die; hold 0.8 ps at FF after repair; hold buffers 6.8%
top-c5,2026-12-20,f4e1dfe,top,cts,-207.1,-13052.0,14.9,,,14461.3,87528,synchronizer stages paired by name in the chains; placed WNS -124.5 ps
top-g1,2026-12-20,f4e1dfe,top,grt,,,,,,,,pin access stopped global routing: the bank abstract's M5 obstruction covered every pin; east banks and north SRAMs off their tracks
top-g2,2026-12-20,1a68f8a,top,grt,,,,86318,,,,abstract drawn at the edge and macros on their tracks; first route 86318 edges over; stopped
top-g3,2026-12-20,1a68f8a,top,grt,,,,18830,,,,layer adjustments of 0.05 on M6 and M7 over the banks; congestion in the channel's east half and over the east banks beside it; GRT-0116
top-g4,2026-12-20,1a68f8a,top,grt,,,,19025,,,,read buses of facing banks merged in a kept module and placed between their pins; the repairs moved them east again; GRT-0116
bank-r3,2026-12-20,75eb355,bank,route,2.1,0.0,0.9,0,0,2752.7,20882,rebuilt from synthesis when a make of the views found the synthesis script newer (a top-level change); same netlist as bank-r2 but another placement (16860 cells after placement); figures from the ECO's extraction; hold buffers 8.33%; SLVT 45.6%
bank-e2,2026-12-20,75eb355,bank,eco,2.1,0.0,5.2,,0,2753.3,20892,ECO on bank-r3: 10 delay cells; 3 threshold raises; Vt recovery; SLVT 11.1%; hold buffers 8.35%; views written from its final database
bank-so8,2026-12-20,75eb355,bank,signoff,2.6,0.0,1.4,,0,2753.3,20892,whole run on bank-e2: SIGNOFF PASS (27 checks); worst hold at FF 3.8 ps below the flow's; power 141.9 mW; IR 0.77%; figures recorded in signoff.csv
top-g5,2026-12-20,1a68f8a,top,grt,-447.1,-518035.9,23.1,22418,,16928.2,118628,layer margins of 0.25 0.15 0.02 on M2 M3-M5 M6-M7; overflow 22418 accepted; repair on the global routes took hold buffers to 37466 (14.5% of area) and bank taps 31.9 ps apart
top-r1,2026-12-20,1a68f8a,top,route,,,,,229774,,,detailed route of top-g5: 252987 violations after the first pass and 229774 after the third; stopped
top-g6,2026-12-20,1a68f8a,top,grt,,,,177,,,,signal wires estimated on M6 and M7 from global placement on: the first global route left 177 gcell edges one track over; repair on the global routes then added 15293 buffers and the overflow rose to 361911; stopped
top-p17,2026-12-20,a018216,top,place,-26.7,-83.5,,,,,,signal wires estimated on M6 and M7 in every placement stage; the repair spaces repeaters for the layers that the long nets take
top-c6,2026-12-20,a018216,top,cts,-95.9,-151.9,-37.1,,,,,tree of top-c5 on top-p17; bank taps 3.1 ps apart at 319 ps; top registers at 499 ps mean
top-g7,2026-12-20,a018216,top,grt,-300.3,-167212.4,-73.0,177,,14369.6,83748,no repair on the global routes; 177 gcell edges one track over with free tracks beside; setup on global-route parasitics 273 ps below the placement estimate; bank taps 3.7 ps apart
top-f1,2026-12-20,a018216,top,final,-198.6,-24393.8,-87.5,177,1,14369.6,83748,routed in 20 rounds to one violation and no antenna violation; GDS with the bank's; hold figure at FF; flat timing SS setup -198.7 ps (955 ends) FF hold -65.5 ps; insertion 706.8 ps; skew 289.2 ps; bank taps 9.3 ps apart
top-so1,2026-12-20,a018216,top,signoff,-253.1,-49640.0,-99.0,,,14369.6,83748,whole run on top-f1 stopped after 2 h with DRC at 18 of 550 windows and routing at tile 17; passed lock size design placement grid equiv lvs macros power parasitics corners; failed structure and crossings (since listed and passing) rtl electrical ir slack; bench gatesim coverage mutants drc routing clocks sdc constrained exceptions levels goals faults record unfinished
top-s3a,2026-12-21,dac4703,top,grt,-244.5,-131266.9,-37.7,355,,13784.7,76644,RTL of ae6d1e0; new power grid; 96 clock gate clones; out_valid's gate beside its pins; clock nets on M5 to M7; placed WNS 0.0 ps on the M6/M7 estimate; -19.7 ps after the tree; hold figure at FF on global routes
top-s3b,2026-12-21,dac4703,top,grt,-330.9,-315414.8,-33.1,334,,13931.5,78073,trial: clock balance on the global routes with CLOCK_BALANCE_WINDOW_PS=80; 1425 buffers; leaf nets 431 to 762 ps; the late east column had been helping the worst paths; left out
top-f2,2026-12-21,dac4703,top,final,-146.1,-70732.5,-76.5,355,1,13784.7,76644,routed to one violation and no antenna violation; flat timing SS setup -146.2 ps (1000 ends or more) hold -44.4 ps at SS and -33.6 ps at FF; insertion 691.2 ps; skew 131.4 ps; bank taps 22.1 ps apart; hold buffers 4.02%; SLVT 13.1%
top-e1,2026-12-21,abede15,top,final,-462.8,-238176.7,-12.9,,1,14222.2,83857,trial: routed ECO on top-f2 without the banks' views and with the HB cells free; its slew repair strung HB cells on the banks' read buses; not kept
top-so2,2026-12-21,dac4703,top,signoff,-155.1,,-15.8,,,13784.7,76644,whole run on top-f2 stopped after 35 min to sign off top-f3; passed design size placement structure grid bench coverage macros crossings equiv parasitics corners; setup 2098 ends; output setup -2.1 ps at out_data[197]; out_valid's feed-through met; hold -15.8 ps at FF (340 ends) -5.3 ps at TT; 667 slew pins at SS
top-f3,2026-12-21,7da4952,top,final,-143.4,-77723.8,1.0,,1,14203.0,82194,routed ECO top-e2 on top-f2 with the banks' views and the HB cells barred at three threads: hold at FF met; flat timing SS setup -143.7 ps; hold met at SS and FF in both modes; insertion 694.0 ps; skew 131.4 ps; bank taps 25.4 ps apart; hold buffers 6.83%; SLVT 12.3%
top-so3,2026-12-21,7da4952,top,signoff,-152.4,-75230.0,-4.7,,4599,14203.0,82194,whole run on top-f3 in 3 h 3 min at 14 cores: SIGNOFF FAIL with 22 checks passed; open slack electrical ir; failed rtl (its stale pending row alone) routing (4598 end-of-line keep-out markers at the banks' pins and one M4 spacing) clocks (port skew 48.2 ps) levels (the bank's run read RTL since changed); drc on 550 of 2747 windows passed; see top_grid_clock_eco.rst
bank-so9,2026-12-21,a0c107f,bank,signoff,2.6,,1.4,,0,2753.3,14109,whole run on the bank of run bank-e2 with the RTL and bench of commit a0c107f in 29 min at -j 6: SIGNOFF PASS with 28 checks passed; the top's levels check passes on it
top-sp1,2026-12-21,11863f9,top,place,-687.1,-3823.0,,,,12679.6,65617,spine trial: die 610.74 x 423.9 um; fences for ingress with dispatch and egress; cells left in the vertical channel; tree stopped on bank taps 22.9 ps apart; see top_spine_trial.rst
top-sp2,2026-12-21,11863f9,top,grt,-284.8,-408961.0,-97.4,90,,13448.3,73937,spine trial: cells out of the channel and an east end leg (-344.1 ps and taps 86.4 ps apart) then the H-tree nets kept to M6 and M7 by the router; hold at FF; taps 47.1 ps apart
top-sp3,2026-12-21,11863f9,top,grt,-311.7,-225040.8,-89.1,,,13457.9,73882,spine trial: trunk halves with repeaters; region taps with the clock gates; ideal clocks -281.0 ps on p_code and p_wr_data; write bus 625 ps to its latest pin
top-sp4,2026-12-21,11863f9,top,grt,-1309.6,-1484102.9,-110.2,,,14460.2,85217,spine trial: dispatch registers left free; -1030.6 ps at placement
top-sp5,2026-12-21,11863f9,top,grt,-856.0,-2860436.7,-85.7,,,14501.8,86712,spine trial: dispatch fenced at the spine's west end; write bus 1151 ps to its latest pin
top-sp6,2026-12-21,11863f9,top,grt,-455.2,-284769.0,-97.8,18,,14366.7,83526,spine trial: setup repair on the global routes; ideal clocks -544.6 ps on a path through the vertical channel and hold cells
top-sp7,2026-12-21,11863f9,top,grt,-1274.0,-3694443.5,-483.3,,,15214.9,94449,spine trial: tag pipeline fenced into the west column; setup only after the tree; trees up to 975 ps
top-sp8,2026-12-21,11863f9,top,grt,-558.3,-251371.9,-262.7,,,13704.2,74886,spine trial: west fence taken away; tree nets on M5 to M7; skew 338 ps on the tree's estimate
top-sp9,2026-12-21,b34e5be,top,grt,-282.9,-279413.4,-13.6,,,13986.2,78965,spine trial: gate taps ahead and delay cells ahead of the early taps; groups 573 to 729 ps; insertion 605.1 ps; taps 44.8 ps apart; lost to top-s4a
top-s4a,2026-12-21,9be3f29,top,grt,-193.0,-242507.6,-20.1,85,,13983.5,78280,columns on the RTL of a0c107f and the bank abstract with its pin wires in the ports; H-tree nets kept to M6 and M7 and tree nets to M5 to M7 by the router; insertion 515.0 ps; bank taps 2.5 ps apart on the global routes; hold at FF
top-s4a,2026-12-21,9be3f29,top,final,-177.6,,0.4,,1,,,routed to one violation; routed ECO at three threads: setup -177.6 ps held and hold at FF from -29.5 to +0.4 ps on its extraction with 917 slew misses; the layout was then lost to a rebuild that make started after a checkout touched the flow's scripts; see top_clock_routes.rst
top-s4b,2026-12-21,b3bdc62,top,grt,-258.2,-259462.2,-60.5,,,13659.2,75487,as top-s4a with the age SRAMs under the VDD bumps at x = 30 um; insertion 570.9 ps and bank taps 5.8 ps apart on the global routes
top-s4b,2026-12-21,b3bdc62,top,final,-162.8,-76988.2,0.1,,2,13866.6,78307,routed to two violations; routed ECO: hold at FF from -58.1 to +0.3 ps; flat timing SS setup -161.9 ps (1000 ends or more) hold +11.2 ps at SS and -0.3 ps at FF (one end); insertion 624.3 ps; skew 192.4 ps; bank taps 3.2 ps apart; hold buffers 4.74%; SLVT 10.8%; scan flush of 21 chains passed; rebuilt from the committed files to the same DEF
top-so4,2026-12-21,b3bdc62,top,signoff,-136.0,-52800.0,-0.014,,2,13866.6,78307,sign-off checks alone on top-s4b (--only): slack (setup 1779 ends; output setup -28.4 ps on 3; hold at FF one end) electrical (496 slew pins at SS) ir (13.8% at the banks' supply points; the top's cells 2.84% VDD 2.79% VSS) open; routing 2 markers (M4 spacing at tag SRAM 1 and one V6 cut spacing) where top-so3 had 4599; parasitics corners sdc constrained exceptions levels passed; clocks open on port skew 125.9 ps; see top_clock_routes.rst
bank-rel1,2026-12-21,2479fde,bank,release,2.6,,1.4,,0,2753.3,14109,signoff run --release on the bank of run bank-e2 with the RTL of a0c107f in 54 min at -j 4: SIGNOFF PASS with 29 checks passed; nothing open
top-s4c,2026-12-21,0db27e7,top,final,-159.1,-38775.6,1.2,,,13827.4,77680,trial with CLOCK_ALIGN_WINDOW_PS=15: 7 delay cells ahead of the east column's register tap and 1 ahead of its gate tap; flat timing SS setup -159.1 ps (TNS -38.5 ns against -75.6 ns of top-s4b) hold +12.4 ps at SS and +2.9 ps at FF; insertion 690.6 ps; skew 153.8 ps; bank taps 19.4 ps apart; not kept
bank-e3,2026-12-21,2592aae,bank,final,2.1,0.0,5.2,,0,2753.3,20892,make signoff from a clean checkout at eight sign-off jobs: synthesis to GDS with the ECO in 3.5 min; placed WNS 0.0 ps (+28.1 worst) on 16860 cells; the same final figures as run bank-e2; hold buffers 8.35%; SLVT 11.15%; flat timing setup +2.2 ps hold +24.6 ps at SS; scan flush passed
bank-so10,2026-12-21,2592aae,bank,signoff,2.6,,1.4,,0,2753.3,14109,whole run on bank-e3 within make signoff in 13 min at -j 8: SIGNOFF PASS with 28 checks passed; power 141.9 mW; IR 0.77%
top-s5,2026-12-21,2592aae,top,place,-21.0,-21.8,,,,12851.3,67119,make signoff from a clean checkout; hold left to sign-off on the port-to-port feed-throughs (commit ffdfe61); start utilization 52.02% of the top's region
top-s5,2026-12-21,2592aae,top,grt,-236.2,-222855.3,-11.9,,,13658.9,75481,no repair on the global routes; hold figure at FF; bank taps 7.4 ps apart; insertion 533.3 ps
top-s5,2026-12-21,2592aae,top,final,-190.9,-39677.0,3.7,,1,13997.9,80068,routed to one M4 spacing violation; routed ECO aiming at 3 ps of hold at FF; flat timing SS setup -189.9 ps (1000 ends or more) hold -36.4 ps at SS and -27.1 ps at FF on in_crd_fill and in_crd_req without common-path credit; insertion 608.8 ps; skew 159.2 ps; bank taps 17.2 ps apart; hold buffers 5.66%; SLVT 10.58%; scan flush of 21 chains and the four-state reset check passed; see release_1_0.rst
top-m8a,2026-12-21,d864306,top,grt,-243.3,-141714.7,-70.0,13,,13688.0,76512,trial in the working tree: M8 straps of 0.48 um every 2 um and the 2611 nets of 150 um or more kept to M7 and M8; TNS 36% below run top-s5 and the worst slack not better; not routed; see top_bus_trials.rst
top-est1,2026-12-21,d5739e4,top,grt,-486.2,-720694.7,-9.6,,,14188.1,82560,trial in the working tree: wire estimates from the extraction rules at placement and after the tree; placement read -186.0 ps on 73872 cells and the tree -273.4 ps; repair strung up to 16 buffers on bank status outputs; SLVT 19.7%; not kept; see top_bus_trials.rst
top-w1,2026-12-21,d5739e4,top,final,-329.1,-374300.0,-61.1,43,,,,trial in the working tree: the 2123 nets of 150 um or more drawn twice as wide on M6 and M7 by a non-default rule before global routing; global routes -665.6 ps with insertion 633.3 ps; routed figures on the ECO's extraction before its repairs with 1798 slew misses; ECO stopped; not kept; see top_bus_trials.rst
top-so5,2026-12-21,2592aae,top,signoff,-185.7,-37810.0,-0.24,,1,13997.9,80068,whole run on top-s5 within make signoff in 1 h 50 min at -j 8: SIGNOFF FAIL with 23 checks passed; failed record (the committed figures were run top-so3's); open slack (setup 1250 ends; output setup -20.2 ps at out_valid; hold at FF one end) electrical (522 slew pins at SS; one bank output over its capacitance limit) ir (13.8% at the banks; 2.86% VDD 2.79% VSS at the top's cells) clocks (port skew 109.7 ps) routing (one M4 spacing marker); drc passed on 550 of 2747 windows; power 632.0 mW with the banks; see release_1_0.rst
top-so6,2026-12-21,2592aae,top,signoff,-185.7,,-0.24,,,,,slack and power alone on top-s5 with the record option: runs/signoff.csv renewed (power 631.97 mW; setup -0.185718 ns; hold -0.000238 ns)
top-so7,2026-12-21,e26e0bb,top,signoff,-185.7,-37810.0,-0.24,,1,13997.9,80068,second whole run on top-s5 from a clone of e26e0bb with the renewed runs/signoff.csv in 1 h 58 min at -j 8: SIGNOFF OPEN with 24 checks passed; record passed; open routing ir slack clocks electrical with the figures of run top-so5; drc passed on 550 of 2747 windows
top-ir1,2026-12-21,e019c87,top,signoff,,,,,,,,drop check alone on the layout of run top-s5 with each bump fed at five points along the M9 strap under a 16 um pad: top's own cells 2.68% VDD and 2.36% VSS (2.86% and 2.79% in run top-so5); bank nodes 13.39% VDD and 13.47% VSS; see top_port_gate_hold.rst
top-t1,2026-12-21,8d4e4e7,top,grt,-377.0,-306161.6,-122.1,,,13658.9,75481,trial in the working tree: the flow of commit 8d4e4e7 without the trace of out_valid's gate back through buffers; the H-tree's trunk routed with the bank taps 207.5 ps apart; not kept; see top_port_gate_hold.rst
top-t1,2026-12-21,8d4e4e7,top,final,-120.0,-1720.7,7.9,,1,14621.6,84784,trial: routed ECO aiming at 8 ps of hold; flat timing SS setup -120.0 ps on a late clock (insertion 737.7 ps; skew 144.4 ps; bank taps 45.8 ps apart); not kept; see top_port_gate_hold.rst
top-s6,2026-12-21,8d4e4e7,top,place,-33.1,-33.9,,,,12851.3,67119,out_valid's gate beside its output buffer after the repair at placement and after the tree (commit f321f57); built from the synthesis and bank of run top-s5
top-s6,2026-12-21,8d4e4e7,top,grt,-246.4,-118844.9,-44.3,,,13708.1,76228,bank taps 17.3 ps apart; insertion 534.5 ps
top-s6,2026-12-21,8d4e4e7,top,final,-162.8,-108983.8,5.1,,1,14131.5,81968,routed to one M4 spacing violation at tag SRAM 1; routed ECO aiming at 8 ps of hold at FF (commit 8d4e4e7); flat timing SS setup -160.3 ps; insertion 636.0 ps; skew 198.9 ps; bank taps 9.1 ps apart; hold buffers 6.53%; SLVT 9.92%; not kept; see top_port_gate_hold.rst
top-so8,2026-12-21,e019c87,top,signoff,-131.7,-50910.0,4.29,,,,,slack and power alone on top-s6 with the record option: setup -131.7 ps on 1906 ends worst u_bank_2/rd_data[1] to u_egress.out_data[1]; no output budget missed; hold met; power 632.02 mW
top-s7,2026-12-21,09c3ab4,top,place,-38.8,-94.9,,,,12850.7,67229,tags 0 and 1 ten M4 tracks apart (commit 09c3ab4) with the fixes of run top-s6; built from the synthesis and bank of run top-s5; start utilization 52.02%
top-s7,2026-12-21,09c3ab4,top,grt,-230.5,-122077.7,-8.2,,,13886.2,77190,bank taps 5.0 ps apart; insertion 531.3 ps
top-s7,2026-12-21,09c3ab4,top,final,-157.5,-46592.6,7.6,,0,14384.5,83947,routed with no violation; flat timing SS setup -157.7 ps (1000 ends or more) and hold -39.2 ps at SS and -25.5 ps at FF on in_crd_req in_crd_fill and out_valid without common-path credit; insertion 616.4 ps; skew 153.7 ps; bank taps 8.8 ps apart; hold buffers 7.19%; SLVT 16.76%; scan flush of 21 chains and the four-state reset check passed; see top_port_gate_hold.rst
top-so9,2026-12-21,18ba979,top,signoff,-188.7,-39580.0,5.69,,0,14384.5,83947,whole run on top-s7 with the record option in 1 h 16 min at -j 8: SIGNOFF OPEN with 24 checks passed; open slack (setup 1219 ends worst u_tag_pipe.p_wr_be[43] to u_bank_1/wr_be[43]) electrical (660 slew pins at SS; no capacitance miss) ir (13.39% VDD 13.47% VSS at the bank nodes; 2.38% VDD 2.33% VSS at the top's cells) clocks (port skew 107.8 ps); hold and output budgets met; routing passed with no marker; drc passed on 550 of 2747 windows; power 632.43 mW with the banks; record wrote 17 figures to runs/signoff.csv
bank-e4,2026-12-21,797bbd6,bank,final,2.1,0.0,5.2,,0,2753.3,20892,release 1.1: make signoff from a clean checkout at eight sign-off jobs; synthesis to GDS with the ECO in 3.5 min; the same final figures as runs bank-e2 and bank-e3; hold buffers 8.35%; SLVT 11.15%; flat timing setup +2.2 ps hold +24.6 ps at SS; scan flush passed; see release_1_1.rst
bank-so11,2026-12-21,797bbd6,bank,signoff,2.6,,1.4,,0,2753.3,14109,release 1.1: whole run on bank-e4 within make signoff in 10 min at -j 8: SIGNOFF PASS with 28 checks passed; power 141.93 mW
top-s8,2026-12-21,797bbd6,top,final,-157.5,-46592.6,7.6,,0,14384.5,83947,release 1.1: make signoff from a clean checkout; synthesis to GDS with the ECO in 12.5 min; every stage summary equal to run top-s7's; flat timing SS setup -157.7 ps; insertion 616.4 ps; skew 153.7 ps; bank taps 8.8 ps apart; hold buffers 7.19%; SLVT 16.76%; scan flush of 21 chains and the four-state reset check passed; see release_1_1.rst
top-so10,2026-12-21,797bbd6,top,signoff,-188.7,-39580.0,5.69,,0,14384.5,83947,release 1.1: whole run on top-s8 within make signoff in 1 h 20 min at -j 8: SIGNOFF OPEN with 25 checks passed; record passed on 19 figures; the figures of run top-so9 on every check; drc passed on 550 of 2747 windows; see release_1_1.rst
top-t4a,2026-12-22,e3b60fb,top,cts,-82.0,-124.5,9.9,,,13820.2,77486,trial in a working tree from the placement of run top-s8: the write bus registers' gate cut every 25 um (12 clones) so that they launch earlier; setup at FF after the tree -10.8 ps; SLVT 10.82%; not kept; see top_bus_trials.rst
top-t4a,2026-12-22,e3b60fb,top,grt,-341.9,-299145.3,-86.2,,,13820.2,77486,bank taps 10.5 ps apart; insertion 597.7 ps
top-t4a,2026-12-22,e3b60fb,top,final,-158.5,-54539.9,7.3,,0,14349.1,84570,routed ECO extraction; setup at FF -36.8 ps; flat timing SS worst -156.9 ps (u_bank_2 to u_egress.out_data) with the write bus registers' clock 45 ps earlier; write bus worst -152.9 ps; 1983 failing ends; insertion 621.4 ps; not kept; see top_bus_trials.rst
top-t4b,2026-12-22,e3b60fb,top,cts,-79.7,-123.1,10.0,,,13815.9,77565,trial as top-t4a with two delay buffers on the bank taps instead of three; not kept; see top_bus_trials.rst
top-t4b,2026-12-22,e3b60fb,top,grt,-215.7,-113152.9,-53.7,,,13815.9,77565,bank taps 25.6 ps apart; insertion 586.2 ps
top-t4b,2026-12-22,e3b60fb,top,final,-195.8,-36897.4,8.0,,0,14416.7,85568,routed ECO extraction; setup at FF -36.1 ps; flat timing SS worst -195.8 ps (tag SRAM 2 to u_tag_pipe.d_double); write bus worst -84.6 ps; read bus worst -88.7 ps; 1321 failing ends; insertion 652.3 ps; not kept; see top_bus_trials.rst
top-t5a,2026-12-22,2617e07,top,cts,-28.8,-72.0,9.9,,,13814.3,76907,trial in a working tree from the floorplan of run top-s8: the layout tool at its higher effort in every step after the floorplan (tools/README.rst); placement equal to run top-s8's; SLVT 9.48%; not kept; see top_bus_trials.rst
top-t5a,2026-12-22,2617e07,top,grt,-196.6,-172481.2,-3.3,,,13814.3,76907,bank taps 3.3 ps apart; insertion 528.6 ps
top-t5a,2026-12-22,2617e07,top,final,-188.2,-52547.1,8.0,,0,14350.7,84097,routed ECO extraction; routed -157.1 ps before the ECO; 652 slew misses; not kept; see top_bus_trials.rst
top-t5b,2026-12-22,2617e07,top,place,-525.8,-27452.2,,,,13170.2,69298,trial in a working tree: every step aims at the layout tool's reading of a sign-off with crosstalk (tools/README.rst); 2069 more cells at placement; stopped in detailed routing; see top_bus_trials.rst
top-t5b,2026-12-22,2617e07,top,grt,-1174.3,-4853698.7,-92.8,,,15055.6,87238,hold buffers 16367; SLVT 19.00%; stopped
top-t6,2026-12-22,2617e07,top,final,-70.8,-13869.8,8.0,,,14747.9,87045,trial in a working tree on the routed layout of run top-s8: the routed ECO in further rounds while they gain and routing a round for any gain (commit a93bf29); 15 rounds; the ECO's own extraction -72.6 ps and 519 slew misses; hold buffers 7.00%; SLVT 20.30%; scan flush of 21 chains and the four-state reset check passed; flat timing SS setup -80.0 ps on 740 ends; insertion 616.9 ps; skew 153.9 ps; bank taps 8.3 ps apart; signoff slack and electrical alone: setup -95.6 ps on 548 ends and 474 slew pins at SS; kept; see top_bus_trials.rst
top-t7,2026-12-22,2617e07,top,place,0.0,0.0,,,,12893.1,67413,trial in a working tree: the layout tool prices 1% of period at 30% of area and closes the reachable ends (tools/README.rst); not kept; see top_bus_trials.rst
top-t7,2026-12-22,2617e07,top,grt,-229.6,-97453.0,-22.1,,,13772.7,76347,bank taps 6.3 ps apart
top-t7,2026-12-22,2617e07,top,final,-164.0,-59651.7,4.3,,0,14495.0,86013,routed ECO extraction (three rounds); routed -137.4 ps before the ECO; 836 slew misses; hold buffers 8.51%; not kept
top-t8,2026-12-22,2617e07,top,final,-78.4,-35896.3,5.8,,,14244.5,82035,trial in a working tree on the routed layout of run top-t7 with the routed ECO of commit a93bf29: the ECO's own extraction -78.4 ps (TNS -35.9 ns) and 779 slew and 1 capacitance misses; not kept; see top_bus_trials.rst
top-so11,2026-12-22,a93bf29,top,signoff,-95.6,-14490.0,6.47,,0,14747.9,87045,whole run on top-t6 with the record option in 1 h 31 min at -j 8 beside the release build: SIGNOFF OPEN with 24 passed; open slack (setup 548 ends worst u_tag_pipe.p_wr_data[497] to u_bank_1/wr_data[497]) electrical (474 slew pins at SS; no capacitance miss) ir (13.39% VDD 13.47% VSS at the bank nodes; 2.38% VDD 2.33% VSS at the top's cells) clocks (port skew 106.7 ps); hold and output budgets met; routing passed with no marker; drc passed on 550 of 2747 windows; power 632.98 mW with the banks; record wrote 17 figures to runs/signoff.csv
bank-e5,2026-12-22,a93bf29,bank,final,2.1,0.0,5.2,,0,2753.3,20892,release 1.2: make signoff from a clean checkout at eight sign-off jobs; synthesis to GDS with the ECO in 4 min; the same final summary as runs bank-e2 to bank-e4; views in corner order (521 pins); hold buffers 8.35%; SLVT 11.15%; flat timing setup +2.2 ps hold +24.6 ps at SS; scan flush passed; see release_1_2.rst
top-s9,2026-12-22,a93bf29,top,final,-70.8,-13869.8,8.0,,0,14747.9,87045,release 1.2: make signoff from a clean checkout; synthesis to GDS with the ECO in 34.5 min (the ECO 23 min in 15 rounds); placement tree and global routing summaries equal to run top-s8's and the ECO and final summaries equal to run top-t6's; flat timing SS setup -80.0 ps on 740 ends; insertion 616.9 ps; skew 153.9 ps; bank taps 8.3 ps apart; hold buffers 7.00%; SLVT 20.30%; scan flush of 21 chains and the four-state reset check passed; see release_1_2.rst
bank-so12,2026-12-22,a93bf29,bank,signoff,2.6,,1.4,,0,2753.3,14109,release 1.2: whole run on bank-e5 within make signoff in 15 min at -j 8 beside the top's layout: SIGNOFF PASS with 28 checks passed; power 141.93 mW
top-so12,2026-12-22,a93bf29,top,signoff,-95.6,-14490.0,6.47,,0,14747.9,87045,release 1.2: whole run on top-s9 within make signoff in 1 h 24 min at -j 8: SIGNOFF OPEN with 25 checks passed; record passed on 19 figures against run top-so11's; the figures of run top-so11 on every check; drc passed on 550 of 2747 windows; see release_1_2.rst
top-ir2,2026-12-22,d0c6efc,top,signoff,,,,,,,,drop analyses of the layout of run top-s9 outside the sign-off command in OpenROAD with its resistances powers and bumps: bank straps whole 13.39% VDD (the check's figure); each bank strap cut into 2.7 um pieces (make ir-spread): bank nodes 1.12% VDD 1.06% VSS; top's cells 2.40% VDD at (34.7 233.0) and 2.29% VSS at (34.5 34.6) beside the SRAMs; east column 1.18% VDD; vertical channel 0.90% VSS; the layout tool's analyzer 3.37% VDD either way; make ir-spread fails on this layout; see top_drop_spread.rst
top-t9,2026-12-22,bf39ffd,top,final,-82.0,-18962.1,8.1,,0,14621.0,86215,trial in a working clone from the synthesis and bank of release 1.2 with one more M5 strap pair at x = 34.5 um beside the west column's SRAMs; placement -8.2 ps; global routes -234.1 ps (TNS -243.2 ns); routed ECO from -167.6 to -82.0 ps in 12 rounds with 442 pins past their limits as it counts them; latency 581.4 ps; bank taps 11.0 ps apart; hold buffers 6.76%; SLVT 17.29%; make ir-spread passed at 1.49% VDD and 1.49% VSS; see top_drop_spread.rst
top-so13,2026-12-22,bf39ffd,top,signoff,-86.3,-15950.0,4.43,,0,14621.0,,placement slack power routing and ir checks alone on top-t9 with the record option in 45 min at -j 8: SIGNOFF PARTIAL; setup 690 ends worst out_crd_link to u_egress.g_queue[5].u_gate.u_icg/ENA; hold met; power 632.77 mW; routing passed with wire length 2.236 m; drop 13.39% VDD and 13.47% VSS at the bank nodes and 2.35% VDD and 2.33% VSS at the top's cells; record wrote 8 figures to runs/signoff.csv; see top_drop_spread.rst
bank-e6,2026-12-22,9dd9260,bank,final,2.1,0.0,5.2,,0,2753.3,20892,release 1.3: make signoff from a clean checkout at eight sign-off jobs; synthesis to GDS with the ECO in 4 min; the same final summary as run bank-e5; hold buffers 8.35%; SLVT 11.15%; flat timing setup +2.2 ps hold +24.6 ps at SS and +87.8 ps and +5.5 ps at FF; scan flush passed; see release_1_3.rst
top-s10,2026-12-22,9dd9260,top,final,-82.0,-18962.1,8.1,,0,14621.0,86215,release 1.3: make signoff from a clean checkout; synthesis to GDS with the ECO in 23 min (the ECO 16 min in 12 rounds; rounds 1 2 3 and 5 kept); the same final summary as trial top-t9; flat timing SS setup -84.8 ps on 883 ends; hold -30.2 ps at SS and -27.1 ps at FF on 3 outputs; insertion 653.1 ps; skew 190.3 ps; bank taps 11.0 ps apart; hold buffers 6.76%; SLVT 17.29%; scan flush of 21 chains and the four-state reset check passed; make ir-spread passed at 1.49% VDD and 1.49% VSS; see release_1_3.rst
bank-so14,2026-12-22,9dd9260,bank,signoff,2.6,,1.4,,0,2753.3,14109,release 1.3: whole run on bank-e6 within make signoff in 11 min at -j 8 beside the top's layout: SIGNOFF PASS with 28 checks passed; record passed on 18 figures; power 141.93 mW
top-so14,2026-12-22,9dd9260,top,signoff,-86.3,-15950.0,4.43,,0,14621.0,86215,release 1.3: whole run on top-s10 within make signoff in 1 h 16 min at -j 8: SIGNOFF OPEN with 25 checks passed; open ir slack clocks electrical; setup 690 of 46770 ends worst out_crd_link to u_egress.g_queue[5].u_gate.u_icg/ENA; 403 slew pins at SS; port skew 118.7 ps; drop 13.389% VDD and 13.472% VSS at the bank nodes; power 632.76 mW; record passed on 19 figures against run top-so13's; drc passed on 550 of 2747 windows; see release_1_3.rst
bank-e7,2026-12-23,454950a,bank,final,2.1,0.0,5.2,,0,2753.3,20892,release 1.4: make signoff from a clean checkout at eight sign-off jobs; synthesis to GDS with the ECO in 7 min beside a trial of the top; the same final summary as run bank-e6; hold buffers 8.35%; SLVT 11.15%; flat timing setup +2.2 ps hold +24.6 ps at SS and +87.8 ps and +5.5 ps at FF with the SRAM clock pins among the sinks; floorplan check passed; scan flush passed; see release_1_4.rst
top-t10,2026-12-23,a405d17,top,eco,-56.6,-15800.0,8.1,,,,,trial in a clean clone with the repaired RTL ahead of the release; the same placement and tree and routes and ECO rounds as run top-s11; stopped after its ECO once the release had started; see release_1_4.rst
top-s11,2026-12-23,454950a,top,final,-57.0,-15817.8,8.1,,,14588.2,84644,release 1.4: make signoff from a clean checkout; synthesis to GDS with the ECO in 66 min beside trial top-t10 (the ECO 21 rounds; rounds 1 to 5 7 9 11 14 and 19 kept); flat timing SS setup -61.8 ps; hold -38.2 ps at SS and -27.8 ps at FF on 3 outputs; insertion 633.5 ps and skew 179.2 ps over flops and SRAM clock pins; FF skew 102.5 ps; bank taps 0.8 ps apart; hold buffers 6.47%; SLVT 17.36%; floorplan check failed on chain balance alone (5467 5467 5466 5138); scan flush of 21 chains and the four-state reset check passed; make ir-spread passed at 1.53% VDD and 1.54% VSS; see release_1_4.rst
bank-so15,2026-12-23,454950a,bank,signoff,2.6,,1.4,,0,2753.3,14109,release 1.4: whole run on bank-e7 within make signoff in 22 min at -j 8 beside the top's layout: SIGNOFF PASS with 28 checks passed; record passed on 18 figures; power 141.88 mW
top-so15,2026-12-23,454950a,top,signoff,-67.0,-19680.0,5.13,,0,14588.2,84644,release 1.4: whole run on top-s11 within make signoff in 3 h 12 min at -j 8 (the routing check 2 h 16 min and DRC at four jobs beside it): SIGNOFF FAIL with 24 checks passed; failed record (setup slack -66.98 ps against the recorded -86.34 ps); open ir slack clocks electrical; setup 1193 of 46770 ends worst out_crd_link to u_egress.g_queue[5].u_gate.u_icg/ENA; 380 slew pins at SS; port skew 120.3 ps; drop 13.384% VDD and 13.467% VSS at the bank nodes; power 632.3 mW; routing passed with no marker; drc passed on 550 of 2747 windows; mutants survivors 19 103 106 109; see release_1_4.rst
top-so16,2026-12-23,454950a,top,signoff,-67.0,,5.13,,,14588.2,84644,release 1.4: the slack check again on top-s11 with the record option after run top-so15's record check failed on the setup slack; the same figures; runs/signoff.csv takes its setup and hold slack; see release_1_4.rst
