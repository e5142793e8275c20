name,figure,value
mctl,bench_seq_read_end_ns,150530
mctl,bench_seq_read_pct,98
mctl,bench_seq_read_pct_failed_device,95
mctl,bench_seq_read_start_ns,118834
mctl,cell_area_um2,725183
mctl,core_area_um2,2.71307e+06
mctl,die_area_um2,2.83858e+06
mctl,excepted_endpoints,24180
mctl,exceptions,43
mctl,hold_slack_ns,0.02071
mctl,max_delays_ns,7.5
mctl,period_ns,7.5
mctl,power_mw,49.6692
mctl,setup_slack_ns,0.814278
mctl,synth_cells,32238
mctl,timed_endpoints,39562
mctl,wire_length_um,2.43606e+06
