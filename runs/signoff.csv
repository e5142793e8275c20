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
