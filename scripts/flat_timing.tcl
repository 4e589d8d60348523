# Flat timing of hank_pdc with every partition copy, one corner and mode a session (run by flat_timing.py)

proc fail {message} {
  puts "ERROR_LINE $message"
  exit 1
}

foreach name {FLAT_ROOT FLAT_CORNER FLAT_MODE FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_PARTITION_SPEF
              FLAT_INSTANCES FLAT_SDC FLAT_PATHS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Libraries of the corner
puts "PHASE liberty"
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# Netlists
puts "PHASE link"
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics
# A SPEF of a flat layout whose names hold slashes comes with another divider, and the
# reader must use it, or it looks for hierarchy inside the names.
proc spef_divider {path} {
  set handle [open $path]
  set divider /
  for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  return $divider
}

proc read_parasitics {path args} {
  sta::set_path_divider [spef_divider $path]
  read_spef {*}$args $path
  sta::set_path_divider /
}

puts "PHASE spef"
read_parasitics $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_parasitics $::env(FLAT_PARTITION_SPEF) -path $instance
}

puts "PHASE annotation"
report_parasitic_annotation -report_unannotated

# Constraints of the mode, sourced from the root so that an error names its line
puts "PHASE sdc"
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
foreach file $::env(FLAT_SDC) {
  if {[catch {uplevel #0 [list source $file]} message]} {
    set line ?
    regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
    fail "$file:$line: $message"
  }
  puts "SDC_READ $file"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Slack
puts "PHASE timing"
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "RESULT %s %s %s wns %.2f tns %.2f" $corner $mode $check $worst $total]
}
foreach side {max min} {
  puts "VIOLATING $corner $mode [expr {$side eq "max" ? "setup" : "hold"}] [sta::endpoint_violation_count $side]"
}

# Worst paths, worst first
set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > ${paths}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > ${paths}_hold.rpt
puts "DONE $corner $mode"
