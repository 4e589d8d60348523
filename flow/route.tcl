# Global route, repair at global route, antennas and detailed route

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(SDC_FILE)
set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.25}]
set repair [expr {[info exists ::env(GRT_REPAIR)] ? $::env(GRT_REPAIR) : 1}]
set end_iteration [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 64}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers [expr {[info exists ::env(MIN_CLOCK_ROUTING_LAYER)] ? $::env(MIN_CLOCK_ROUTING_LAYER) : "M4"}]-$::env(MAX_ROUTING_LAYER)
# A level's own additions: GRT_ARGS go to the global router, and REPAIR_THREADS sets the
# thread count of the repair at global route alone. PIN_ACCESS = 0 leaves the router's pin access to detailed
# routing: the top's repair at global route crashed twice (signal 11) in the pin access
# update after a legalization, in an OpenMP thread.
set grt_args [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : ""}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set repair_threads [expr {[info exists ::env(REPAIR_THREADS)] ? $::env(REPAIR_THREADS) : $threads}]

read_db $out/5_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set report $reports/6_route.rpt
file delete $report

# Global route
# Clock nets stay on M4 and above, where the tree was built for M5's resistance
set_routing_layers -signal $layers -clock $clock_layers
set_global_routing_layer_adjustment $layers $adjustment
if {![info exists ::env(PIN_ACCESS)] || $::env(PIN_ACCESS)} {
  pin_access
}
global_route -congestion_iterations 30 -congestion_report_file $reports/6_congestion.rpt -verbose {*}$grt_args
estimate_parasitics -global_routing
report_corner_timing $report "global route"

# Repair with global-route parasitics, setup in func and hold with scan_en free.
# GRT_REPAIR = slew repairs slew and capacitance alone.
if {$repair ne "0"} {
  set_thread_count $repair_threads
  repair_design
  if {$repair ne "slew"} {
    read_sdc $::env(FUNC_SDC_FILE)
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
  set_thread_count $threads
  check_placement -verbose
  estimate_parasitics -global_routing
  report_corner_timing $report "global route, after repair"
}

# Antennas
repair_antennas -iterations 5 -ratio_margin 20

# Detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $end_iteration \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/6_antennas.rpt

set markers 0
if {[file exists $reports/6_route_drc.rpt]} {
  set handle [open $reports/6_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
append_line $report "\nrouter DRC markers: $markers"

# The database goes out before extraction, which drops the router's patches
write_db $out/6_route.odb

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_route.spef
}
report_corner_timing $report "detailed route, extracted parasitics"
report_clock_tree $report
