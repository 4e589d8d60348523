# Clock tree, SRAM clock taps and timing repair at SS and FF

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(SDC_FILE)
set func_sdc $::env(FUNC_SDC_FILE)
set clock_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"}]
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "BUFx16f_ASAP7_75t_L"}]
set clock_max_wire [expr {[info exists ::env(CTS_MAX_WIRE)] ? $::env(CTS_MAX_WIRE) : 60}]
set sram_early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 50}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]

read_db $out/4_place.odb
read_corner_libraries
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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
  lappend sram_clocks [list $inst $iterm]
  $iterm disconnect
}

# Tree
# With the FF Liberty loaded the builder finds no master for its dummy load cell
# (CTS-0118), so dummy loads are left out.
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The builder leaves level nets of up to 160 um, over 85 ps of slew at SS. Buffering
# every clock wire over 60 um brings them under it.
repair_clock_nets -max_wire_length $clock_max_wire

# Clock port buffer
# The SDC drives clk_core from a BUFx2, which cannot drive the wire to the tree's root
# within the 85 ps clock slew. A buffer beside the pin takes that wire.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clock_port_buffer]
set trunk [odb::dbNet_create $block clk_core_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - 2000}]
$port_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM gets a buffer of its own beside its clock pin, fed from a net of the ungated
# tree, so that the trunk carries no SRAM load (25 fF a pin). The net is chosen by its
# arrival, sram_early ps ahead of the mean register arrival at SS less about 30 ps for the
# buffer and its wire, and by its distance at 0.3 ps/um. One more pass corrects each
# choice by the arrival that the SRAM then sees.
proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

proc ungated_tree_nets {root} {
  set nets {}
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

proc nearest_tap {candidates pin_x pin_y target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  return [lrange $best 1 end]
}

proc sram_early_ps {iterm corner} {
  set pin [get_pins [$iterm getName]]
  return [expr {[mean_clock_arrival clk_core $corner] - [arrival_ps $pin $corner]}]
}

set tap_buffer [expr {[info exists ::env(SRAM_CLOCK_BUFFER)] ? $::env(SRAM_CLOCK_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set tap_master [[ord::get_db] findMaster $tap_buffer]
set dbu [$block getDbUnitsPerMicron]
set target [expr {[mean_clock_arrival clk_core ss] - $sram_early - 30}]
set candidates {}
foreach net [ungated_tree_nets $trunk] {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  lappend candidates [list $net $x $y [arrival_ps [get_pins [$driver getName]] ss]]
}
set taps {}
foreach entry $sram_clocks {
  lassign $entry inst iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_tap $candidates $pin_x $pin_y $target] net arrival distance
  regsub -all {[^A-Za-z0-9]+} [string map {.u_macro ""} [$inst getName]] _ base
  set buffer [odb::dbInst_create $block $tap_master sram_clock_buffer_$base]
  set branch [odb::dbNet_create $block sram_clock_$base]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend taps [list $inst $iterm $buffer $pin_x $pin_y $arrival]
}
detailed_placement
estimate_parasitics -placement

foreach tap $taps {
  lassign $tap inst iterm buffer pin_x pin_y arrival
  set error [expr {[sram_early_ps $iterm ss] - $sram_early}]
  if {abs($error) > 5} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [nearest_tap $candidates $pin_x $pin_y [expr {$arrival + $error}]] 0]
  }
}
estimate_parasitics -placement

set tap_report [open $reports/5_sram_clock.rpt w]
puts $tap_report [format "Register mean arrival: SS %.1f ps, FF %.1f ps" \
  [mean_clock_arrival clk_core ss] [mean_clock_arrival clk_core ff]]
puts $tap_report [format "%-45s %-32s %8s %8s" SRAM "tapped net" "SS early" "FF early"]
foreach tap $taps {
  lassign $tap inst iterm buffer
  puts $tap_report [format "%-45s %-32s %8.1f %8.1f" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] [sram_early_ps $iterm ss] [sram_early_ps $iterm ff]]
}
close $tap_report

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc

# Useful skew, then setup repair in func, where scan_en is 0
read_sdc $func_sdc
source flow/useful_skew.tcl
estimate_parasitics -placement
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
