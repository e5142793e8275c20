name,figure,value
mctl,bench_seq_read_end_ns,151685
mctl,bench_seq_read_pct,98
mctl,bench_seq_read_pct_failed_device,95
mctl,bench_seq_read_start_ns,119994
mctl,bench_token_margin_fast_ps,2504
mctl,bench_token_margin_slow_ps,2380
mctl,cell_area_um2,709775
mctl,core_area_um2,2.71371e+06
mctl,die_area_um2,2.83924e+06
mctl,excepted_endpoints,17716
mctl,exceptions,53
mctl,hold_slack_ns,0.042792
mctl,max_delays_ns,7.5
mctl,period_ns,7.5
mctl,power_mw,25.8399
mctl,setup_slack_ns,0.720256
mctl,synth_cells,25825
mctl,timed_endpoints,40230
mctl,wire_length_um,2.38377e+06
mctl_160,bench_seq_read_end_ns,151704
mctl_160,bench_seq_read_pct,97
mctl_160,bench_seq_read_pct_failed_device,95
mctl_160,bench_seq_read_start_ns,120034
mctl_160,bench_token_margin_fast_ps,2504
mctl_160,bench_token_margin_slow_ps,2380
mctl_160,cell_area_um2,724220
mctl_160,core_area_um2,2.71371e+06
mctl_160,die_area_um2,2.83924e+06
mctl_160,excepted_endpoints,17718
mctl_160,exceptions,53
mctl_160,hold_slack_ns,0.046285
mctl_160,max_delays_ns,6.25
mctl_160,period_ns,6.25
mctl_160,power_mw,29.3378
mctl_160,setup_slack_ns,0.171102
mctl_160,synth_cells,25873
mctl_160,timed_endpoints,40231
mctl_160,wire_length_um,2.48902e+06
mctl_160_eco2,bench_seq_read_end_ns,151704
mctl_160_eco2,bench_seq_read_pct,97
mctl_160_eco2,bench_seq_read_pct_failed_device,95
mctl_160_eco2,bench_seq_read_start_ns,120034
mctl_160_eco2,bench_token_margin_fast_ps,2504
mctl_160_eco2,bench_token_margin_slow_ps,2380
mctl_160_eco2,cell_area_um2,724220
mctl_160_eco2,core_area_um2,2.71371e+06
mctl_160_eco2,die_area_um2,2.83924e+06
mctl_160_eco2,excepted_endpoints,17826
mctl_160_eco2,exceptions,55
mctl_160_eco2,hold_slack_ns,0.04658
mctl_160_eco2,max_delays_ns,6.25
mctl_160_eco2,period_ns,6.25
mctl_160_eco2,power_mw,30.0191
mctl_160_eco2,setup_slack_ns,0.192344
mctl_160_eco2,synth_cells,25981
mctl_160_eco2,timed_endpoints,40415
mctl_160_eco2,wire_length_um,2.5416e+06
mctl_160_lp,bench_seq_read_end_ns,151704
mctl_160_lp,bench_seq_read_pct,97
mctl_160_lp,bench_seq_read_pct_failed_device,95
mctl_160_lp,bench_seq_read_start_ns,120034
mctl_160_lp,bench_token_margin_fast_ps,2504
mctl_160_lp,bench_token_margin_slow_ps,2380
mctl_160_lp,cell_area_um2,799960
mctl_160_lp,core_area_um2,2.71371e+06
mctl_160_lp,die_area_um2,2.83924e+06
mctl_160_lp,excepted_endpoints,15036
mctl_160_lp,exceptions,63
mctl_160_lp,hold_slack_ns,0.053987
mctl_160_lp,max_delays_ns,6.25
mctl_160_lp,period_ns,6.25
mctl_160_lp,power_mw,22.1905
mctl_160_lp,setup_slack_ns,0.170156
mctl_160_lp,synth_cells,27410
mctl_160_lp,timed_endpoints,44011
mctl_160_lp,wire_length_um,2.7276e+06
mctl_eco1,bench_seq_read_end_ns,151685
mctl_eco1,bench_seq_read_pct,98
mctl_eco1,bench_seq_read_pct_failed_device,95
mctl_eco1,bench_seq_read_start_ns,119994
mctl_eco1,bench_token_margin_fast_ps,2504
mctl_eco1,bench_token_margin_slow_ps,2380
mctl_eco1,cell_area_um2,710241
mctl_eco1,core_area_um2,2.71371e+06
mctl_eco1,die_area_um2,2.83924e+06
mctl_eco1,excepted_endpoints,17718
mctl_eco1,exceptions,53
mctl_eco1,hold_slack_ns,0.042245
mctl_eco1,max_delays_ns,7.5
mctl_eco1,period_ns,7.5
mctl_eco1,power_mw,25.8436
mctl_eco1,setup_slack_ns,0.720255
mctl_eco1,synth_cells,25853
mctl_eco1,timed_endpoints,40231
mctl_eco1,wire_length_um,2.39317e+06
