name,figure,value
jannu_chan,bench_column_gap_cycles,2
jannu_chan,bench_log_gap_cycles,1
jannu_chan,cell_area_um2,10871
jannu_chan,core_area_um2,15837.3
jannu_chan,die_area_um2,15837.3
jannu_chan,excepted_endpoints,33838
jannu_chan,exceptions,5
jannu_chan,hold_slack_ns,0.006383
jannu_chan,max_delays_ns,0.67797
jannu_chan,period_ns,0.67797
jannu_chan,power_mw,46.3004
jannu_chan,setup_slack_ns,0.013178
jannu_chan,synth_cells,59677
jannu_chan,timed_endpoints,69338
jannu_chan,wire_length_um,441128
jannu_mbist,bench_column_gap_cycles,2
jannu_mbist,bench_log_gap_cycles,1
jannu_mbist,cell_area_um2,4513.28
jannu_mbist,core_area_um2,88655.6
jannu_mbist,die_area_um2,88655.6
jannu_mbist,excepted_endpoints,14792
jannu_mbist,exceptions,22
jannu_mbist,hold_slack_ns,0.011199
jannu_mbist,max_delays_ns,3.38985
jannu_mbist,period_ns,0.67797
jannu_mbist,power_mw,236.144
jannu_mbist,setup_slack_ns,0
jannu_mbist,synth_cells,16872
jannu_mbist,timed_endpoints,25396
jannu_mbist,wire_length_um,360627
jannu_mbist_eco1,bench_column_gap_cycles,2
jannu_mbist_eco1,bench_log_gap_cycles,1
jannu_mbist_eco1,cell_area_um2,4807.32
jannu_mbist_eco1,core_area_um2,88081.7
jannu_mbist_eco1,die_area_um2,88081.7
jannu_mbist_eco1,excepted_endpoints,14858
jannu_mbist_eco1,exceptions,20
jannu_mbist_eco1,hold_slack_ns,0.003943
jannu_mbist_eco1,max_delays_ns,3.38985
jannu_mbist_eco1,period_ns,0.67797
jannu_mbist_eco1,power_mw,233.411
jannu_mbist_eco1,setup_slack_ns,0
jannu_mbist_eco1,synth_cells,16838
jannu_mbist_eco1,timed_endpoints,25328
jannu_mbist_eco1,wire_length_um,363446
