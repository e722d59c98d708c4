name,figure,value
jannu_chan,bench_column_gap_cycles,2
jannu_chan,bench_log_gap_cycles,1
jannu_chan,cell_area_um2,10675.4
jannu_chan,core_area_um2,15155
jannu_chan,die_area_um2,15155
jannu_chan,excepted_endpoints,16
jannu_chan,exceptions,4
jannu_chan,hold_slack_ns,0.017534
jannu_chan,period_ns,0.67797
jannu_chan,power_mw,45.7051
jannu_chan,setup_slack_ns,0.019889
jannu_chan,synth_cells,58198
jannu_chan,timed_endpoints,69040
jannu_chan,wire_length_um,434472
jannu_mbist,bench_column_gap_cycles,2
jannu_mbist,bench_log_gap_cycles,1
jannu_mbist,cell_area_um2,4904.35
jannu_mbist,core_area_um2,85203.8
jannu_mbist,die_area_um2,85203.8
jannu_mbist,excepted_endpoints,10473
jannu_mbist,exceptions,17
jannu_mbist,hold_slack_ns,0.011281
jannu_mbist,max_delays_ns,2.71188
jannu_mbist,period_ns,0.67797
jannu_mbist,power_mw,229.646
jannu_mbist,setup_slack_ns,-0.036141
jannu_mbist,synth_cells,16788
jannu_mbist,timed_endpoints,20981
jannu_mbist,wire_length_um,368754
