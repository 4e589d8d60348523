# Top clock tree: root gates at the port, register tree balanced to the partitions, SRAM taps

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(SDC_FILE)
set func_sdc $::env(FUNC_SDC_FILE)
set clock_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"}]
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "BUFx16f_ASAP7_75t_L"}]
set delay_buffer [expr {[info exists ::env(CTS_DELAY_BUFFER)] ? $::env(CTS_DELAY_BUFFER) : "BUFx4_ASAP7_75t_R"}]
set clock_max_wire [expr {[info exists ::env(CTS_MAX_WIRE)] ? $::env(CTS_MAX_WIRE) : 60}]
set sram_early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 50}]
set balance_tolerance [expr {[info exists ::env(CLOCK_BALANCE_TOLERANCE)] ? $::env(CLOCK_BALANCE_TOLERANCE) : 8}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]

read_db $out/4_place.odb
read_corner_libraries
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um, and the tree's long wires end up on M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition insertion delay
# The SS view gives the earliest and the latest register of the partition's tree
# (min_ and max_clock_tree_path on its clock pin), and the clock gates set the earliest.
# The registers' mean is taken as the view's latest less the gap between the latest and
# the mean register in the partition's own routed report.
proc view_clock_tree_path {lib type} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) .\s*values\("([0-9.eE+-]+)"\)}]
  if {![regexp $pattern $pin_text -> value]} {
    error "no $type arc on clk_core in $lib"
  }
  return $value
}

set partition_lib [partition_view [lindex $::env(EXTRA_LIBS) 0] ss]
set partition_latest [view_clock_tree_path $partition_lib max_clock_tree_path]
set partition_earliest [view_clock_tree_path $partition_lib min_clock_tree_path]
set partition_route_report $::env(PARTITION_BUILD)/reports/6_route.rpt
set handle [open $partition_route_report]
if {![regexp {register insertion delay ss: mean ([0-9.]+), min [0-9.]+, max ([0-9.]+)} [read $handle] -> mean latest]} {
  error "no register insertion delay in $partition_route_report"
}
close $handle
set partition_insertion [expr {$partition_latest - ($latest - $mean)}]

# Sinks off the builder's tree
# The root gates and their enable flops go back on the root net beside the port after the
# tree is built, so that the partitions, whose own trees are long, are clocked from the
# root. The SRAMs are tapped off the register tree at the end instead of being left to
# the builder's macro tree.
set root_pins {}
set root_gates [dict create]
set sram_clocks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^u_power_control\.g_channel\\?\[(\d)\\?\]\.(u_root_gate\.u_icg|gate_enable_q)} $name -> channel kind]} {
    set iterm [$inst findITerm CLK]
    lappend root_pins $iterm
    $iterm disconnect
    if {$kind eq "u_root_gate.u_icg"} {
      dict set root_gates $channel $inst
    }
  } elseif {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst $iterm]
    $iterm disconnect
  }
}
if {[llength $root_pins] != 8} {
  error "expected four root gates and four enable flops, found [llength $root_pins] pins"
}

# Tree
# With the FF Liberty loaded the builder finds no master for its dummy load cell
# (CTS-0118), so dummy loads are left out.
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length $clock_max_wire

# Clock port buffers
# The SDC drives each clock from a BUFx2, which cannot drive the wire to the tree's root
# within the 85 ps clock slew. A buffer beside the pin takes that wire.
proc buffer_clock_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set die [$block getDieArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::root_buffer] ${port_name}_port_buffer]
  set trunk [odb::dbNet_create $block ${port_name}_trunk]
  $trunk setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $trunk
  set x [expr {min(max([$box xMin], [$die xMin] + 4000), [$die xMax] - 8000)}]
  set y [expr {min(max([$box yMin], [$die yMin] + 4000), [$die yMax] - 4000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $trunk
}
set trunk [buffer_clock_port clk_core]
set cfg_trunk [buffer_clock_port clk_cfg]

set delay_master [[ord::get_db] findMaster $delay_buffer]
set root_master [[ord::get_db] findMaster $root_buffer]

proc add_stage {net master name x y {keep {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set next [odb::dbNet_create $block ${name}_y]
  $next setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $keep} {
      $iterm disconnect
      $iterm connect $next
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Branches of the root net
# The register tree and the root gates with their enable flops hang off the root net
# behind a buffer each. The gates stay where the placer put them, above their partitions
# and beside their enable logic.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [$port_box xMin]
set root_y [expr {[$port_box yMin] - 4000}]
set tree_root [add_stage $trunk $root_master clock_tree_root $root_x $root_y]
foreach iterm $root_pins {
  $iterm connect $trunk
}
set gate_root [add_stage $trunk $root_master root_gate_branch $root_x $root_y [list [$tree_root findITerm A]]]

# Each root gate drives its partition's pin through a buffer beside the gate and one
# beside the pin. The timer keeps no arrival on the partition's clock pin, so the arrival
# at the second buffer's output stands for it.
set pin_buffers [dict create]
foreach channel {0 1 2 3} {
  set gate_output [[dict get $root_gates $channel] findITerm GCLK]
  lassign [$gate_output getAvgXY] found x y
  set gate_buffer [add_stage [$gate_output getNet] $root_master channel_clock_$channel $x $y]
  lassign [[[$block findInst u_channel$channel] findITerm clk_core] getAvgXY] found x y
  dict set pin_buffers $channel [add_stage [[$gate_buffer findITerm Y] getNet] $delay_master \
    channel_pin_buffer_$channel $x [expr {$y + 2000}]]
}

set cfg_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_root [add_stage $cfg_trunk $root_master cfg_tree_root [$cfg_box xMin] $root_y]
detailed_placement
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement

# The path iterator reads stale arrivals unless timing is brought up to date first
proc arrival_ps {pin corner {clock clk_core}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc partition_arrival {channel corner} {
  return [arrival_ps [get_pins channel_pin_buffer_$channel/Y] $corner]
}

proc latest_partition {corner} {
  set latest 0.0
  foreach channel {0 1 2 3} {
    set latest [expr {max($latest, [partition_arrival $channel $corner])}]
  }
  return $latest
}

# Delay ahead of a buffer: one stage first to learn its delay, then the rest of the lead
# at once, until the lead that the script measures is under half a stage
proc delay_before {inst name lead_script} {
  set block [ord::get_db_block]
  set stages 0
  set stage_delay 0
  while {1} {
    set lead [uplevel #0 $lead_script]
    puts [format "%s: %d stages, %.1f ps to go" $name $stages $lead]
    if {$lead <= max($::balance_tolerance, $stage_delay / 2) || $stages >= 60} {
      return $stages
    }
    set count [expr {$stage_delay > 0 ? max(1, int($lead / $stage_delay)) : 1}]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set input [$inst findITerm A]
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $::delay_master ${name}_$stages]
      set next [odb::dbNet_create $block ${name}_${stages}_y]
      $next setSigType CLOCK
      $input disconnect
      $input connect $next
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr stages
    }
    estimate_parasitics -placement
    if {$stage_delay == 0} {
      set stage_delay [expr {$lead - [uplevel #0 $lead_script]}]
    }
  }
}

# Balance
# The partitions' registers must see the top's mean arrival, so their pins lead it by the
# partition's insertion delay. If the latest pin is too late, the register tree is
# delayed. Otherwise the root gates' branch is, ahead of the gates: their enables come
# from registers on the tree, and a later gate clock leaves those paths more of the
# period. Each earlier pin then gets stages of its own, and clk_cfg, which is timed with
# clk_core, is brought to the same mean.
set tree_stages [delay_before $tree_root clock_delay \
  {expr {[latest_partition ss] + $partition_insertion - [mean_clock_arrival clk_core ss]}}]
set branch_stages [delay_before $gate_root root_gate_delay \
  {expr {[mean_clock_arrival clk_core ss] - $partition_insertion - [latest_partition ss]}}]
set channel_stages [dict create]
foreach channel {0 1 2 3} {
  set ::channel $channel
  dict set channel_stages $channel [delay_before [dict get $pin_buffers $channel] channel_delay_$channel \
    {expr {[mean_clock_arrival clk_core ss] - $partition_insertion - [partition_arrival $channel ss]}}]
}
set cfg_stages [delay_before $cfg_root cfg_delay \
  {expr {[mean_clock_arrival clk_core ss] - [mean_clock_arrival clk_cfg ss]}}]
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM gets a buffer of its own beside its clock pin, fed from a net of the ungated
# tree that arrives sram_early ps ahead of the mean register arrival at SS less about 30 ps
# for the buffer and its wire, at 0.3 ps/um for the distance. One more pass corrects each
# choice by the arrival that the SRAM then sees.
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

set tap_master [[ord::get_db] findMaster [expr {[info exists ::env(SRAM_CLOCK_BUFFER)] ? $::env(SRAM_CLOCK_BUFFER) : "BUFx12f_ASAP7_75t_L"}]]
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

# Balance report
set balance_report [open $reports/5_clock_balance.rpt w]
puts $balance_report [format "Partition view (SS): clock tree path %.1f to %.1f ps, insertion taken as %.1f ps" \
  $partition_earliest $partition_latest $partition_insertion]
puts $balance_report [format "Delay stages (%s): register tree %d, root gate branch %d, clk_cfg %d" \
  $delay_buffer $tree_stages $branch_stages $cfg_stages]
foreach corner {ss ff} {
  puts $balance_report [format "Mean register arrival %s: clk_core %.1f ps, clk_cfg %.1f ps" $corner \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_cfg $corner]]
}
puts $balance_report [format "\n%-12s %8s %10s %10s" Partition stages "SS pin" "FF pin"]
foreach channel {0 1 2 3} {
  puts $balance_report [format "%-12s %8d %10.1f %10.1f" u_channel$channel [dict get $channel_stages $channel] \
    [partition_arrival $channel ss] [partition_arrival $channel ff]]
}
puts $balance_report [format "\n%-45s %-32s %8s %8s" SRAM "tapped net" "SS early" "FF early"]
foreach tap $taps {
  lassign $tap inst iterm buffer
  puts $balance_report [format "%-45s %-32s %8.1f %8.1f" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] [sram_early_ps $iterm ss] [sram_early_ps $iterm ff]]
}
close $balance_report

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
