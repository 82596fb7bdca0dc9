name,figure,value
bfd_engine,bench_cycles,13603
bfd_engine,bench_engine_cycles_per_codeword,516.44
bfd_engine,bench_gbytes_per_s,7.1111
bfd_engine,bench_mean_iterations,2.2812
bfd_engine,bench_rollbacks_per_codeword,0
bfd_engine,cell_area_um2,5618.34
bfd_engine,core_area_um2,19018.9
bfd_engine,die_area_um2,19408.9
bfd_engine,excepted_endpoints,524
bfd_engine,exceptions,12
bfd_engine,hold_slack_ns,0.003384
bfd_engine,max_delays_ns,1
bfd_engine,period_ns,1
bfd_engine,power_mw,58.3442
bfd_engine,setup_slack_ns,0.00882
bfd_engine,synth_cells,37180
bfd_engine,timed_endpoints,19128
bfd_engine,wire_length_um,432767
bfd_engine_eco,bench_cycles,13691
bfd_engine_eco,bench_engine_cycles_per_codeword,518.91
bfd_engine_eco,bench_gbytes_per_s,7.1111
bfd_engine_eco,bench_mean_iterations,2.2969
bfd_engine_eco,bench_rollbacks_per_codeword,0
bfd_engine_eco,cell_area_um2,5620.09
bfd_engine_eco,core_area_um2,19018.9
bfd_engine_eco,die_area_um2,19408.9
bfd_engine_eco,excepted_endpoints,524
bfd_engine_eco,exceptions,12
bfd_engine_eco,hold_slack_ns,0.003392
bfd_engine_eco,max_delays_ns,1
bfd_engine_eco,period_ns,1
bfd_engine_eco,power_mw,57.2926
bfd_engine_eco,setup_slack_ns,0.008534
bfd_engine_eco,synth_cells,37211
bfd_engine_eco,timed_endpoints,19134
bfd_engine_eco,wire_length_um,433648
bfd_top,bench_cycles,13603
bfd_top,bench_engine_cycles_per_codeword,516.44
bfd_top,bench_gbytes_per_s,7.1111
bfd_top,bench_mean_iterations,2.2812
bfd_top,bench_rollbacks_per_codeword,0
bfd_top,cell_area_um2,2647.96
bfd_top,core_area_um2,99886.8
bfd_top,die_area_um2,100792
bfd_top,excepted_endpoints,1272
bfd_top,exceptions,16
bfd_top,hold_slack_ns,0.00287
bfd_top,max_delays_ns,1
bfd_top,period_ns,1
bfd_top,power_mw,238.529
bfd_top,setup_slack_ns,0.024447
bfd_top,synth_cells,12084
bfd_top,timed_endpoints,17584
bfd_top,wire_length_um,188698
bfd_top_eco,bench_cycles,13691
bfd_top_eco,bench_engine_cycles_per_codeword,518.91
bfd_top_eco,bench_gbytes_per_s,7.1111
bfd_top_eco,bench_mean_iterations,2.2969
bfd_top_eco,bench_rollbacks_per_codeword,0
bfd_top_eco,cell_area_um2,2648.05
bfd_top_eco,core_area_um2,99886.8
bfd_top_eco,die_area_um2,100792
bfd_top_eco,excepted_endpoints,1272
bfd_top_eco,exceptions,16
bfd_top_eco,hold_slack_ns,0.00277
bfd_top_eco,max_delays_ns,1
bfd_top_eco,period_ns,1
bfd_top_eco,power_mw,234.456
bfd_top_eco,setup_slack_ns,0.024681
bfd_top_eco,synth_cells,12047
bfd_top_eco,timed_endpoints,17584
bfd_top_eco,wire_length_um,188718
