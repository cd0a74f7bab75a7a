run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bank-s1,2026-12-20,b15bf57,bank,synth,-16,,,,,26872.2,14679,draft bank RTL before its commit; first synthesis at SS 889 ps; area and cells with the 20 SRAMs; SLVT 21.5%; the estimate misses only on output rd_valid
bank-p1,2026-12-20,b15bf57,bank,place,-844.2,-752712.1,-0.4,0.0993,,2814.9,21491,flow in the working tree; no setup repair at placement; upper tier of pair 2 open; see bank_place_open_tier.rst
bank-p2,2026-12-20,b15bf57,bank,place,-363.1,-229068.1,-0.4,,,2715.5,20721,setup repair before detailed placement; decoders still drawn into the open upper tier
bank-p3,2026-12-20,b15bf57,bank,place,0.0,0.0,-0.5,,,2448.3,17802,upper tier of pair 2 closed; worst setup +25.0
bank-s2,2026-12-20,2fb3d8c,bank,synth,-16,,,,,26890.9,14434,committed bank RTL with per-word merge selects and per-column sub-bank selects
bank-p4,2026-12-20,2fb3d8c,bank,place,-34.5,-178.1,1.1,0.0991,,2444.3,17499,worst paths from cmd_valid through logic to access_merge_select; see bank_place_interface.rst
bank-s3,2026-12-20,e2de70b,bank,synth,-16,,,,,26861.2,14144,package of 47e2f2f; SLVT 12.9%
bank-p5,2026-12-20,e2de70b,bank,place,-22.8,-172.3,2.8,0.0994,,2418.3,17115,scan_en port buffer; utilization 52.08%; build/strand_bank/3_place.def
bank-e1,2026-12-20,e2de70b,bank,equivalence,,,,,,,,placed netlist of bank-p5 against the RTL with scan_en=0: EQUIVALENT
bank-x1,2026-12-20,e2de70b,bank,early,,,,,,,,signoff --early on bank-p5 with the bank port limits in a scratch copy of the configuration: SIGNOFF PARTIAL
bank-m1,2026-12-20,e2de70b,bank,synth,-11,,,,,26465.3,12043,MERGE_ENTRIES=1 from a copy of the package
bank-m2,2026-12-20,e2de70b,bank,synth,-16,,,,,26861.2,14144,MERGE_ENTRIES=2 from a copy of the package
bank-m3,2026-12-20,e2de70b,bank,synth,-20,,,,,27235.7,15929,MERGE_ENTRIES=3 from a copy of the package
bank-m4,2026-12-20,e2de70b,bank,synth,-24,,,,,27649.9,18581,MERGE_ENTRIES=4 from a copy of the package
