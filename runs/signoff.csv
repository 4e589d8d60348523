name,figure,value
hank_channel,bench_output_bins_per_kcycle,1000
hank_channel,cell_area_um2,4922.72
hank_channel,core_area_um2,18393.7
hank_channel,die_area_um2,19608.6
hank_channel,excepted_endpoints,0
hank_channel,exceptions,2
hank_channel,hold_slack_ns,0.000601
hank_channel,period_ns,0.88889
hank_channel,power_mw,42.9635
hank_channel,setup_slack_ns,0.004397
hank_channel,synth_cells,27667
hank_channel,timed_endpoints,20082
hank_channel,wire_length_um,196350
hank_pdc,bench_output_bins_per_kcycle,1000
hank_pdc,cell_area_um2,6241.14
hank_pdc,core_area_um2,124530
hank_pdc,die_area_um2,131696
hank_pdc,excepted_endpoints,1786
hank_pdc,exceptions,8
hank_pdc,hold_slack_ns,0.000925
hank_pdc,max_delays_ns,3.88889
hank_pdc,period_ns,0.88889
hank_pdc,power_mw,203.107
hank_pdc,setup_slack_ns,0.002607
hank_pdc,synth_cells,25945
hank_pdc,timed_endpoints,33326
hank_pdc,wire_length_um,564387
