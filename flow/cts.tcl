# Clock tree, SRAM clock taps and timing repair at SS and FF

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(SDC_FILE)
set func_sdc $::env(FUNC_SDC_FILE)
set clock_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"}]
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "BUFx16f_ASAP7_75t_L"}]
set sram_early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 50}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]

read_db $out/4_place.odb
read_corner_libraries
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um. The tree's long wires end up on M5
# (19 ohm/um), and the stock value builds a deeper tree than the routed clock needs.
set_wire_rc -clock -layer M5

# SRAM clocks off the tree
# The builder would put the six SRAMs on a macro tree of their own, clocked well apart
# from the registers. They are tapped off the register tree below instead.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}

# Tree
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM joins the net of the ungated tree whose arrival lies closest to sram_early ps
# ahead of the mean register arrival at SS. The wire to it counts at 0.5 ps/um.
proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

proc ungated_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      lappend nets $next
      lappend queue $next
    }
  }
  return $nets
}

set dbu [$block getDbUnitsPerMicron]
set register_mean [dict create]
foreach corner {ss ff} {
  dict set register_mean $corner [mean_clock_arrival clk_core $corner]
}
set tap_report [open $reports/5_sram_clock.rpt w]
puts $tap_report [format "Register mean arrival: SS %.1f ps, FF %.1f ps" \
  [dict get $register_mean ss] [dict get $register_mean ff]]
puts $tap_report [format "%-45s %-28s %8s %8s %8s" SRAM net "SS early" "FF early" "um"]
foreach entry $sram_clocks {
  lassign $entry inst iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [ungated_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_pin [get_pins [$driver getName]]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set early_ss [expr {[dict get $register_mean ss] - [arrival_ps $driver_pin ss]}]
    set early_ff [expr {[dict get $register_mean ff] - [arrival_ps $driver_pin ff]}]
    set cost [expr {abs($early_ss - $sram_early) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $early_ss $early_ff $distance]
    }
  }
  lassign $best cost net early_ss early_ff distance
  $iterm connect $net
  puts $tap_report [format "%-45s %-28s %8.1f %8.1f %8.1f" [$inst getName] [$net getName] \
    $early_ss $early_ff $distance]
}
close $tap_report
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc

# Setup repair in func, where scan_en is 0
read_sdc $func_sdc
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold repair with scan_en free, so that the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $reports/5_cts.rpt
file delete $report
report_corner_timing $report "after the tree, placement parasitics"
report_clock_tree $report

global_connect
write_db $out/5_cts.odb
