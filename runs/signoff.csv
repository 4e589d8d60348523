name,figure,value
hank_channel,bench_output_bins_per_kcycle,1000
hank_channel,cell_area_um2,4739.49
hank_channel,core_area_um2,18384.7
hank_channel,die_area_um2,19599.4
hank_channel,excepted_endpoints,0
hank_channel,exceptions,2
hank_channel,hold_slack_ns,0.001195
hank_channel,period_ns,0.88889
hank_channel,power_mw,42.8459
hank_channel,setup_slack_ns,0.002505
hank_channel,synth_cells,27503
hank_channel,timed_endpoints,20082
hank_channel,wire_length_um,194242
