name,figure,value
jannu_chan,bench_column_gap_cycles,2
jannu_chan,bench_log_gap_cycles,1
jannu_chan,cell_area_um2,10540.6
jannu_chan,core_area_um2,15155
jannu_chan,die_area_um2,15155
jannu_chan,excepted_endpoints,16
jannu_chan,exceptions,4
jannu_chan,hold_slack_ns,0.01054
jannu_chan,period_ns,0.67797
jannu_chan,power_mw,45.5421
jannu_chan,setup_slack_ns,0.028311
jannu_chan,synth_cells,58198
jannu_chan,timed_endpoints,69048
jannu_chan,wire_length_um,432016
