# Timing-driven global placement; the scan chains are stitched on its result

source flow/common.tcl
load_stage $out/3_pdn.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
global_connect
write_db $out/4_1_gpl_unstitched.odb
