name,figure,value
strand_bank,bench_dma_write_lines_per_kclk,503
strand_bank,bench_first_core_read_lines_per_kclk,500
strand_bank,bench_read_hit_latency_clk,8
strand_bank,bench_read_hit_lines_per_kclk,1000
strand_bank,cell_area_um2,2753.3
strand_bank,core_area_um2,53537.8
strand_bank,die_area_um2,53537.8
strand_bank,excepted_endpoints,0
strand_bank,exceptions,2
strand_bank,hold_slack_ns,0.0014
strand_bank,period_ns,0.889
strand_bank,power_mw,141.931
strand_bank,setup_slack_ns,0.002571
strand_bank,synth_cells,14109
strand_bank,timed_endpoints,17490
strand_bank,wire_length_um,384806
strand_slice,bench_dma_write_lines_per_kclk,503
strand_slice,bench_first_core_read_lines_per_kclk,500
strand_slice,bench_read_hit_latency_clk,8
strand_slice,bench_read_hit_lines_per_kclk,1000
strand_slice,cell_area_um2,14621
strand_slice,core_area_um2,265396
strand_slice,die_area_um2,265396
strand_slice,excepted_endpoints,222
strand_slice,exceptions,16
strand_slice,hold_slack_ns,0.005133
strand_slice,max_delays_ns,0.889
strand_slice,period_ns,0.889
strand_slice,power_mw,632.765
strand_slice,setup_slack_ns,-0.06698
strand_slice,synth_cells,54710
strand_slice,timed_endpoints,94744
strand_slice,wire_length_um,2.23613e+06
