# Repair, port buffers and detailed placement

source flow/common.tcl
load_stage $out/4_1_global_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# One tie cell beside each load, since a shared one ran its constant across the die
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement

# Electrical repair and port buffers. The fanout limit is the flow's own, so that wide
# nets get their buffers here instead of in setup repair.
set_max_fanout 24 [current_design]
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair in func: scan_en is held at 0 there, and its shift paths are timed at the
# tester clock. SLVT cells come in only here.
read_sdc $::env(FUNC_SDC_FILE)
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at SS, func
set report $reports/4_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

# The flow's own constraints leave scan_en free at the port budget
unset_case_analysis [get_ports scan_en]
set handle [open $report a]
puts $handle "\nWith scan_en free (flow constraints)"
close $handle
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

# Utilization (cells, taps and macros over the core) and Vt share of the standard cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set master [$master getName]
  switch -glob $master {
    *_ASAP7_75t_SL {dict incr counts SLVT}
    *_ASAP7_75t_L {dict incr counts LVT}
    *_ASAP7_75t_R {dict incr counts RVT}
  }
}
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set handle [open $report a]
puts $handle [format "\nUtilization: %.1f%% (%.0f of %.0f um2)" [expr {100 * $used_area / $core_area}] $used_area $core_area]
puts $handle "\nStandard cells by Vt (taps excluded)"
dict for {vt count} $counts {
  puts $handle [format "  %-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $handle

global_connect
write_db $out/4_place.odb
write_verilog $out/4_place.v
