name,figure,value
nandseq,bench_cycles,115008
nandseq,bench_flash_mbps,57.38
nandseq,bench_mbist_end_ns,391926
nandseq,bench_mbist_start_ns,348226
nandseq,bench_window_end_ns,1.11776e+06
nandseq,bench_window_start_ns,117756
nandseq,cell_area_um2,786913
nandseq,core_area_um2,3.79373e+06
nandseq,die_area_um2,6.9696e+06
nandseq,excepted_endpoints,1126
nandseq,exceptions,24
nandseq,hold_slack_ns,0.04087
nandseq,max_delays_ns,8
nandseq,multicycles,3
nandseq,period_ns,8.695
nandseq,power_mw,77.7529
nandseq,setup_slack_ns,-2.51253
nandseq,synth_cells,33925
nandseq,timed_endpoints,78248
nandseq,wire_length_um,2.85207e+06
nandseq_125,bench_cycles,125000
nandseq_125,bench_flash_mbps,62.34
nandseq_125,bench_mbist_end_ns,365526
nandseq_125,bench_mbist_start_ns,325226
nandseq_125,bench_window_end_ns,1.11876e+06
nandseq_125,bench_window_start_ns,118756
nandseq_125,cell_area_um2,802134
nandseq_125,core_area_um2,3.79373e+06
nandseq_125,die_area_um2,6.9696e+06
nandseq_125,excepted_endpoints,1118
nandseq_125,exceptions,24
nandseq_125,hold_slack_ns,0.037527
nandseq_125,max_delays_ns,8
nandseq_125,multicycles,3
nandseq_125,period_ns,8
nandseq_125,power_mw,83.2825
nandseq_125,setup_slack_ns,-2.50448
nandseq_125,synth_cells,34739
nandseq_125,timed_endpoints,79314
nandseq_125,wire_length_um,2.95404e+06
nandseq_16k,bench_cycles,115008
nandseq_16k,bench_flash_mbps,57.38
nandseq_16k,bench_late100_mbps,19.82
nandseq_16k,bench_late100_pause_us,135.5
nandseq_16k,bench_late60_mbps,28.75
nandseq_16k,bench_late60_pause_us,0
nandseq_16k,bench_mbist_end_ns,436676
nandseq_16k,bench_mbist_start_ns,348776
nandseq_16k,bench_window_end_ns,1.11801e+06
nandseq_16k,bench_window_start_ns,118006
nandseq_16k,cell_area_um2,863457
nandseq_16k,core_area_um2,3.79373e+06
nandseq_16k,die_area_um2,6.9696e+06
nandseq_16k,excepted_endpoints,1126
nandseq_16k,exceptions,24
nandseq_16k,hold_slack_ns,0.026457
nandseq_16k,max_delays_ns,8
nandseq_16k,multicycles,3
nandseq_16k,period_ns,8.695
nandseq_16k,power_mw,90.8654
nandseq_16k,setup_slack_ns,-2.51957
nandseq_16k,synth_cells,38296
nandseq_16k,timed_endpoints,84949
nandseq_16k,wire_length_um,3.31358e+06
nandseq_rev2,bench_cycles,115008
nandseq_rev2,bench_flash_mbps,57.38
nandseq_rev2,bench_mbist_end_ns,391926
nandseq_rev2,bench_mbist_start_ns,348226
nandseq_rev2,bench_window_end_ns,1.11776e+06
nandseq_rev2,bench_window_start_ns,117756
nandseq_rev2,cell_area_um2,793502
nandseq_rev2,core_area_um2,3.79373e+06
nandseq_rev2,die_area_um2,6.9696e+06
nandseq_rev2,excepted_endpoints,1126
nandseq_rev2,exceptions,24
nandseq_rev2,hold_slack_ns,0.033279
nandseq_rev2,max_delays_ns,8
nandseq_rev2,multicycles,3
nandseq_rev2,period_ns,8.695
nandseq_rev2,power_mw,77.8682
nandseq_rev2,setup_slack_ns,-2.49892
nandseq_rev2,synth_cells,34793
nandseq_rev2,timed_endpoints,78838
nandseq_rev2,wire_length_um,2.8432e+06
