name,figure,value
mctl,bench_seq_read_pct,98
mctl,bench_seq_read_pct_failed_device,95
mctl,cell_area_um2,820766
mctl,core_area_um2,2.88214e+06
mctl,die_area_um2,3.01145e+06
mctl,excepted_endpoints,26752
mctl,exceptions,43
mctl,hold_slack_ns,0.068179
mctl,max_delays_ns,7.5
mctl,period_ns,7.5
mctl,power_mw,62.3874
mctl,setup_slack_ns,0.797075
mctl,synth_cells,36418
mctl,timed_endpoints,43548
mctl,wire_length_um,2.83457e+06
