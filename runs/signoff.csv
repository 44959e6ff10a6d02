name,figure,value
lough_pmx,bench_steady_end_ns,494958
lough_pmx,bench_steady_start_ns,465884
lough_pmx,bench_vector_cycles,2
lough_pmx,cell_area_um2,409779
lough_pmx,core_area_um2,1.87025e+06
lough_pmx,die_area_um2,5.4675e+06
lough_pmx,excepted_endpoints,676
lough_pmx,exceptions,21
lough_pmx,hold_slack_ns,0.039432
lough_pmx,max_delays_ns,7.272
lough_pmx,multicycles,3
lough_pmx,period_ns,7.272
lough_pmx,power_mw,58.4142
lough_pmx,setup_slack_ns,0.539088
lough_pmx,synth_cells,18154
lough_pmx,timed_endpoints,35819
lough_pmx,wire_length_um,2.08929e+06
lough_pmx_150,bench_steady_end_ns,492527
lough_pmx_150,bench_steady_start_ns,465877
lough_pmx_150,bench_vector_cycles,2
lough_pmx_150,cell_area_um2,427237
lough_pmx_150,core_area_um2,1.93943e+06
lough_pmx_150,die_area_um2,5.4675e+06
lough_pmx_150,excepted_endpoints,676
lough_pmx_150,exceptions,21
lough_pmx_150,hold_slack_ns,0.081585
lough_pmx_150,max_delays_ns,6.666
lough_pmx_150,multicycles,3
lough_pmx_150,period_ns,6.666
lough_pmx_150,power_mw,66.8227
lough_pmx_150,setup_slack_ns,0.087028
lough_pmx_150,synth_cells,18203
lough_pmx_150,timed_endpoints,35919
lough_pmx_150,wire_length_um,2.13869e+06
lough_pmx_150_metal,bench_steady_end_ns,492527
lough_pmx_150_metal,bench_steady_start_ns,465877
lough_pmx_150_metal,bench_vector_cycles,2
lough_pmx_150_metal,cell_area_um2,427237
lough_pmx_150_metal,core_area_um2,1.93943e+06
lough_pmx_150_metal,die_area_um2,5.4675e+06
lough_pmx_150_metal,excepted_endpoints,676
lough_pmx_150_metal,exceptions,21
lough_pmx_150_metal,hold_slack_ns,0.082903
lough_pmx_150_metal,max_delays_ns,6.666
lough_pmx_150_metal,multicycles,3
lough_pmx_150_metal,period_ns,6.666
lough_pmx_150_metal,power_mw,66.8273
lough_pmx_150_metal,setup_slack_ns,0.08638
lough_pmx_150_metal,synth_cells,18322
lough_pmx_150_metal,timed_endpoints,35919
lough_pmx_150_metal,wire_length_um,2.14148e+06
lough_pmx_150_rev3,bench_steady_end_ns,492527
lough_pmx_150_rev3,bench_steady_start_ns,465877
lough_pmx_150_rev3,bench_vector_cycles,2
lough_pmx_150_rev3,cell_area_um2,427975
lough_pmx_150_rev3,core_area_um2,1.93943e+06
lough_pmx_150_rev3,die_area_um2,5.4675e+06
lough_pmx_150_rev3,excepted_endpoints,748
lough_pmx_150_rev3,exceptions,23
lough_pmx_150_rev3,hold_slack_ns,0.084879
lough_pmx_150_rev3,max_delays_ns,6.666
lough_pmx_150_rev3,multicycles,3
lough_pmx_150_rev3,period_ns,6.666
lough_pmx_150_rev3,power_mw,66.8782
lough_pmx_150_rev3,setup_slack_ns,0.253542
lough_pmx_150_rev3,synth_cells,18213
lough_pmx_150_rev3,timed_endpoints,35945
lough_pmx_150_rev3,wire_length_um,2.15007e+06
lough_pmx_channel_mask,bench_steady_end_ns,494958
lough_pmx_channel_mask,bench_steady_start_ns,465884
lough_pmx_channel_mask,bench_vector_cycles,2
lough_pmx_channel_mask,cell_area_um2,411455
lough_pmx_channel_mask,core_area_um2,1.87025e+06
lough_pmx_channel_mask,die_area_um2,5.4675e+06
lough_pmx_channel_mask,excepted_endpoints,676
lough_pmx_channel_mask,exceptions,21
lough_pmx_channel_mask,hold_slack_ns,0.037084
lough_pmx_channel_mask,max_delays_ns,7.272
lough_pmx_channel_mask,multicycles,3
lough_pmx_channel_mask,period_ns,7.272
lough_pmx_channel_mask,power_mw,58.5165
lough_pmx_channel_mask,setup_slack_ns,0.33871
lough_pmx_channel_mask,synth_cells,18203
lough_pmx_channel_mask,timed_endpoints,35919
lough_pmx_channel_mask,wire_length_um,2.10907e+06
