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
hank_pdc,bench_output_bins_per_kcycle,1000
hank_pdc,cell_area_um2,6012.75
hank_pdc,core_area_um2,124530
hank_pdc,die_area_um2,131696
hank_pdc,excepted_endpoints,1794
hank_pdc,exceptions,8
hank_pdc,hold_slack_ns,-0.098136
hank_pdc,max_delays_ns,3.88889
hank_pdc,period_ns,0.88889
hank_pdc,power_mw,201.025
hank_pdc,setup_slack_ns,-0.05416
hank_pdc,synth_cells,26021
hank_pdc,timed_endpoints,33326
hank_pdc,wire_length_um,541197
