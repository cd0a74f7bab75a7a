name,figure,value
strand_bank,cell_area_um2,2728.59
strand_bank,core_area_um2,53537.8
strand_bank,die_area_um2,53537.8
strand_bank,excepted_endpoints,0
strand_bank,exceptions,2
strand_bank,hold_slack_ns,-0.002658
strand_bank,period_ns,0.889
strand_bank,power_mw,142.022
strand_bank,setup_slack_ns,0.002532
strand_bank,synth_cells,14109
strand_bank,timed_endpoints,17490
strand_bank,wire_length_um,383303
