name,figure,value
mctl,bench_seq_read_end_ns,150530
mctl,bench_seq_read_pct,98
mctl,bench_seq_read_pct_failed_device,95
mctl,bench_seq_read_start_ns,118834
mctl,cell_area_um2,730790
mctl,core_area_um2,2.71371e+06
mctl,die_area_um2,2.83924e+06
mctl,excepted_endpoints,24188
mctl,exceptions,45
mctl,hold_slack_ns,0.039906
mctl,max_delays_ns,7.5
mctl,period_ns,7.5
mctl,power_mw,52.3611
mctl,setup_slack_ns,0.829818
mctl,synth_cells,32294
mctl,timed_endpoints,39562
mctl,wire_length_um,2.42778e+06
