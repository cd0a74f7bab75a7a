run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bank-s1,2026-12-20,b15bf57,bank,synth,-16,,,,,26872.2,14679,draft bank RTL before its commit; first synthesis at SS 889 ps; area and cells with the 20 SRAMs; SLVT 21.5%; the estimate misses only on output rd_valid
bank-p1,2026-12-20,b15bf57,bank,place,-844.2,-752712.1,-0.4,0.0993,,2814.9,21491,flow in the working tree; no setup repair at placement; upper tier of pair 2 open; see bank_place_open_tier.rst
bank-p2,2026-12-20,b15bf57,bank,place,-363.1,-229068.1,-0.4,,,2715.5,20721,setup repair before detailed placement; decoders still drawn into the open upper tier
bank-p3,2026-12-20,b15bf57,bank,place,0.0,0.0,-0.5,,,2448.3,17802,upper tier of pair 2 closed; worst setup +25.0
bank-s2,2026-12-20,2fb3d8c,bank,synth,-16,,,,,26890.9,14434,committed bank RTL with per-word merge selects and per-column sub-bank selects
bank-p4,2026-12-20,2fb3d8c,bank,place,-34.5,-178.1,1.1,0.0991,,2444.3,17499,worst paths from cmd_valid through logic to access_merge_select; see bank_place_interface.rst
bank-s3,2026-12-20,e2de70b,bank,synth,-16,,,,,26861.2,14144,with uncommitted encoder and package edits of others in the working tree; SLVT 12.9%
bank-p5,2026-12-20,e2de70b,bank,place,-22.8,-172.3,2.8,0.0994,,2418.3,17115,netlist of bank-s3; scan_en port buffer; utilization 52.08%; see bank_place_interface.rst
bank-e1,2026-12-20,e2de70b,bank,equivalence,,,,,,,,placed netlist of bank-p5 against its RTL with scan_en=0: EQUIVALENT; one XOR made XNOR by hand: NOT-EQUIVALENT
bank-x0,2026-12-20,b15bf57,bank,early,,,,,,,,signoff --early on bank-p3 with the configuration as committed: SIGNOFF FAIL only in sdc (input_delay; output_delay; driver; load: no [[timing.port]] for the bank)
bank-x1,2026-12-20,e2de70b,bank,early,,,,,,,,signoff --early on bank-p5 with the bank port limits in a scratch copy of the configuration: SIGNOFF PARTIAL
bank-s4,2026-12-20,a040865,bank,synth,-16,,,,,26890.9,14434,clean clone; SLVT 16.0%; build/strand_bank/synth.v
bank-p6,2026-12-20,a040865,bank,place,0.0,0.0,-0.1,0.0991,,2438.0,17416,clean clone; worst setup +0.6 from cmd_valid to access_merge_select; utilization 52.12%; build/strand_bank/3_place.def
bank-e2,2026-12-20,a040865,bank,equivalence,,,,,,,,placed netlist of bank-p6 against the RTL with scan_en=0: EQUIVALENT
bank-x2,2026-12-20,a040865,bank,early,,,,,,,,signoff --early on bank-p6 with the bank port limits in a scratch copy of the configuration: SIGNOFF PARTIAL
bank-m1,2026-12-20,a040865,bank,synth,-11,,,,,26489.1,12180,MERGE_ENTRIES=1 from a copy of the package
bank-m2,2026-12-20,a040865,bank,synth,-16,,,,,26890.9,14434,MERGE_ENTRIES=2 from a copy of the package
bank-m3,2026-12-20,a040865,bank,synth,-20,,,,,27271.2,16532,MERGE_ENTRIES=3 from a copy of the package
bank-m4,2026-12-20,a040865,bank,synth,-28,,,,,27681.8,18834,MERGE_ENTRIES=4 from a copy of the package
bank-p7,2026-12-20,4e67ddb,bank,place,0.0,0.0,-0.2,,,2445.9,16825,input register without clock gate and shallower encoder parity; worst setup +47.9; utilization 52.14%
top-s1,2026-12-20,684bf9e,top,synth,5,,,,,18530.2,52636,first synthesis of the top with the banks as black boxes; 21087 registers; 52442 cells neither buffers nor ties; latest path in_link to in_crd_req
