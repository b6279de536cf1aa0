name,figure,value
llc_bank,bench_bch_lanes,2
llc_bank,bench_clean_read_latency_cycles,7
llc_bank,bench_clean_stream_cycles,2054
llc_bank,bench_clean_stream_sectors,2048
llc_bank,bench_flagged_stream_cycles,2059
llc_bank,bench_flagged_stream_sectors,1024
llc_bank,bench_full_load_end_ns,6657.6
llc_bank,bench_full_load_start_ns,4766.9
llc_bank,bench_idle_end_ns,10452.2
llc_bank,bench_idle_start_ns,8566.2
llc_bank,bench_quarter_load_end_ns,8543.6
llc_bank,bench_quarter_load_start_ns,6657.6
llc_bank,bench_rmw_end_ns,8723.7
llc_bank,bench_rmw_start_ns,4766.9
llc_bank,bench_same_set_fill_cycles_per_request,2.03
llc_bank,cell_area_um2,9167.73
llc_bank,clean_cycles_per_sector,1.00293
llc_bank,core_area_um2,46255.6
llc_bank,die_area_um2,48138
llc_bank,excepted_endpoints,316
llc_bank,exceptions,10
llc_bank,flagged_rate_against_lanes,1.00537
llc_bank,hold_slack_ns,0.011465
llc_bank,max_delays_ns,1.813
llc_bank,period_ns,0.943
llc_bank,power_mw,92.9281
llc_bank,setup_slack_ns,0.096125
llc_bank,synth_cells,46644
llc_bank,timed_endpoints,45263
llc_bank,wire_length_um,850105
llc_bank_1150,bench_bch_lanes,2
llc_bank_1150,bench_clean_read_latency_cycles,7
llc_bank_1150,bench_clean_stream_cycles,2054
llc_bank_1150,bench_clean_stream_sectors,2048
llc_bank_1150,bench_flagged_stream_cycles,2059
llc_bank_1150,bench_flagged_stream_sectors,1024
llc_bank_1150,bench_full_load_end_ns,6142.2
llc_bank_1150,bench_full_load_start_ns,4397.9
llc_bank_1150,bench_idle_end_ns,9643.1
llc_bank_1150,bench_idle_start_ns,7903.1
llc_bank_1150,bench_quarter_load_end_ns,7882.2
llc_bank_1150,bench_quarter_load_start_ns,6142.2
llc_bank_1150,bench_rmw_end_ns,8048.4
llc_bank_1150,bench_rmw_start_ns,4397.9
llc_bank_1150,bench_same_set_fill_cycles_per_request,2.03
llc_bank_1150,cell_area_um2,9167.73
llc_bank_1150,clean_cycles_per_sector,1.00293
llc_bank_1150,core_area_um2,46255.6
llc_bank_1150,die_area_um2,48138
llc_bank_1150,excepted_endpoints,316
llc_bank_1150,exceptions,10
llc_bank_1150,flagged_rate_against_lanes,1.00537
llc_bank_1150,hold_slack_ns,0.011465
llc_bank_1150,max_delays_ns,0.87
llc_bank_1150,period_ns,0.87
llc_bank_1150,power_mw,100.283
llc_bank_1150,setup_slack_ns,0.023125
llc_bank_1150,synth_cells,46644
llc_bank_1150,timed_endpoints,45263
llc_bank_1150,wire_length_um,850105
llc_bank_base,bench_bch_lanes,2
llc_bank_base,bench_clean_read_latency_cycles,7
llc_bank_base,bench_clean_stream_cycles,2054
llc_bank_base,bench_clean_stream_sectors,2048
llc_bank_base,bench_flagged_stream_cycles,2059
llc_bank_base,bench_flagged_stream_sectors,1024
llc_bank_base,bench_full_load_end_ns,6657.6
llc_bank_base,bench_full_load_start_ns,4766.9
llc_bank_base,bench_idle_end_ns,10452.2
llc_bank_base,bench_idle_start_ns,8566.2
llc_bank_base,bench_quarter_load_end_ns,8543.6
llc_bank_base,bench_quarter_load_start_ns,6657.6
llc_bank_base,bench_rmw_end_ns,8723.7
llc_bank_base,bench_rmw_start_ns,4766.9
llc_bank_base,bench_same_set_fill_cycles_per_request,2.03
llc_bank_base,cell_area_um2,9106.33
llc_bank_base,clean_cycles_per_sector,1.00293
llc_bank_base,core_area_um2,46255.6
llc_bank_base,die_area_um2,48138
llc_bank_base,excepted_endpoints,324
llc_bank_base,exceptions,10
llc_bank_base,flagged_rate_against_lanes,1.00537
llc_bank_base,hold_slack_ns,0.008358
llc_bank_base,max_delays_ns,0.943
llc_bank_base,period_ns,0.943
llc_bank_base,power_mw,93.8213
llc_bank_base,setup_slack_ns,0.031486
llc_bank_base,synth_cells,47240
llc_bank_base,timed_endpoints,48342
llc_bank_base,wire_length_um,845165
