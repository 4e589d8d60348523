# Top clock tree: root gates at the port, register tree balanced to the partitions, SRAM taps

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(SDC_FILE)
set func_sdc $::env(FUNC_SDC_FILE)
set clock_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"}]
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "BUFx16f_ASAP7_75t_L"}]
set delay_buffer [expr {[info exists ::env(CTS_DELAY_BUFFER)] ? $::env(CTS_DELAY_BUFFER) : "BUFx4_ASAP7_75t_R"}]
# clk_cfg's delay stages are in the threshold voltage of the register tree. With RVT stages
# (T12) clk_cfg met clk_core's mean at SS but led it by 37 ps at FF, since an RVT stage is
# 2.3 times faster at FF than at SS and the LVT tree 1.65 times, and the clk_cfg to clk_core
# transfers missed hold by up to 50 ps at FF.
set cfg_delay_buffer [expr {[info exists ::env(CTS_CFG_DELAY_BUFFER)] ? $::env(CTS_CFG_DELAY_BUFFER) : "BUFx4_ASAP7_75t_L"}]
set clock_max_wire [expr {[info exists ::env(CTS_MAX_WIRE)] ? $::env(CTS_MAX_WIRE) : 60}]
set sram_early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 50}]
set balance_tolerance [expr {[info exists ::env(CLOCK_BALANCE_TOLERANCE)] ? $::env(CLOCK_BALANCE_TOLERANCE) : 8}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
set data_max_wire [expr {[info exists ::env(DATA_MAX_WIRE)] ? $::env(DATA_MAX_WIRE) : 200}]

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

# Output chains
# A port register reaches its output pin through buffers and inverters, and the placer can
# put a cell of that chain beside another of its loads far away: in T12, link 3's s_tready
# ran from its register 100 um east to an inverter and back past the register to the pin
# (setup -32 ps at SS). Where a chain's length exceeds the distance from its last cell
# near the register to the pin's output buffer by more than port_chain_detour um, one
# cell of the chain's polarity beside that cell drives the output buffer instead, and the
# chain's cells that are left without loads go.
set port_chain_detour [expr {[info exists ::env(PORT_CHAIN_DETOUR)] ? $::env(PORT_CHAIN_DETOUR) : 40}]
set port_chain_near 20

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc distance_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads of a net other than its driver
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The cells from the register to the output buffer's input, or empty where the chain holds
# another gate: {register {cell ...}}
proc output_chain {out_buffer} {
  set cells {}
  set net [[$out_buffer findITerm A] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list $inst [lreverse $cells]]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set chain_report {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set out_buffer [$driver getInst]
  set chain [output_chain $out_buffer]
  if {![llength $chain] || ![llength [lindex $chain 1]]} {
    continue
  }
  lassign $chain register cells
  # The chain starts at the last cell that is still near the register
  set start $register
  set rest $cells
  while {[llength $rest] && [distance_um [location_um [lindex $rest 0]] [location_um $register]] <= $port_chain_near} {
    set start [lindex $rest 0]
    set rest [lrange $rest 1 end]
  }
  if {![llength $rest]} {
    continue
  }
  set points [list [location_um $start]]
  set inverted 0
  foreach inst $rest {
    lappend points [location_um $inst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  lappend points [location_um $out_buffer]
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set length [expr {$length + [distance_um [lindex $points [expr {$index - 1}]] [lindex $points $index]]}]
  }
  set direct [distance_um [lindex $points 0] [lindex $points end]]
  if {$length - $direct <= $port_chain_detour} {
    continue
  }
  set source_net [[[lindex $rest 0] findITerm A] getNet]
  set master_name [expr {$inverted ? "INVx4_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set name port_chain_[llength $chain_report]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set twin_net [odb::dbNet_create $block ${name}_y]
  set old_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $twin_net
  [$twin findITerm A] connect $source_net
  [$twin findITerm Y] connect $twin_net
  lassign [$start getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  # Cells of the old chain that now drive nothing
  set removed 0
  set net $old_net
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst ni $rest} {
      break
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  lappend chain_report [format "%s: chain of %.0f um for %.0f um from %s, now %s from %s, %d cells removed" \
    [$port getName] $length $direct [$start getName] $master_name [$source_net getName] $removed]
}
foreach line $chain_report {
  puts $line
}
if {[llength $chain_report]} {
  detailed_placement
}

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
# The root gates go back on the root net after the tree is built, so that the partitions,
# whose own trees are long, are clocked from the root. Their enable flops stay on the
# tree: their inputs come from registers on the leaves, and on the root net those paths
# lost the tree's insertion delay (setup -218 ps), while the short hop from the flop to
# its gate keeps about 280 ps. The SRAMs are tapped off the register tree at the end instead of being left to
# the builder's macro tree.
set root_pins {}
set root_gates [dict create]
set root_gates_by_name [dict create]
set sram_clocks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^u_power_control\.g_channel\\?\[(\d)\\?\]\.(u_root_gate\.u_icg)} $name -> channel kind]} {
    set iterm [$inst findITerm CLK]
    lappend root_pins $iterm
    $iterm disconnect
    if {$kind eq "u_root_gate.u_icg"} {
      dict set root_gates $channel $inst
      dict set root_gates_by_name $name 1
    }
  } elseif {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst $iterm]
    $iterm disconnect
  }
}
if {[llength $root_pins] != 4} {
  error "expected four root gates, found [llength $root_pins]"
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
set cfg_delay_master [[ord::get_db] findMaster $cfg_delay_buffer]
if {$delay_master eq "NULL" || $cfg_delay_master eq "NULL"} {
  error "no master for the delay stages $delay_buffer and $cfg_delay_buffer"
}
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
proc delay_before {inst name lead_script {pin A} {master ""}} {
  if {$master eq ""} {
    set master $::delay_master
  }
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
      set input [$inst findITerm $pin]
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $master ${name}_$stages]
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

# Buffers that feed taps off the tree
set tap_master [[ord::get_db] findMaster [expr {[info exists ::env(SRAM_CLOCK_BUFFER)] ? $::env(SRAM_CLOCK_BUFFER) : "BUFx12f_ASAP7_75t_L"}]]

# Nets of the ungated tree below a root net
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

# Empty for a register of another clock
proc register_arrival {inst corner clock} {
  set pin [get_pins [[$inst findITerm CLK] getName]]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Registers that a port reaches through at most three gates. A register that takes its
# port through a gate, such as the valid register with its synchronous reset, counts
# as a port register at sign-off too, and T7's worst port skew at FF was one.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port [get_ports $ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    set queue [list [list [$bterm getNet] 0]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] $inst
          continue
        }
        if {$depth >= 3} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND}} {
            continue
          }
          if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
            lappend queue [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Gated branches
# The builder balances each clock gate's own branch to within a few ps, but places the
# gates themselves coarsely: on T7's tree the branches' mean arrivals at SS lay from 85 ps
# before the top's mean to 166 ps after it, with one gate hung on a leaf and a tree of
# its own below it. Scan chains and port paths between branches then saw that spread as
# hold and port skew. A gate whose registers arrive early gets delay stages ahead of its
# clock pin; one whose registers arrive late is fed from an earlier net. The mean moves with the
# branches, so this runs in up to eight rounds. Branches may lie 20 ps early and 40 ps late,
# and those with port registers 12 ps either way. A delay stage (about 35 ps at SS) is
# added only where it halves the error.
set gate_tolerance [expr {[info exists ::env(GATE_BALANCE_TOLERANCE)] ? $::env(GATE_BALANCE_TOLERANCE) : 20}]
set late_gate_tolerance [expr {[info exists ::env(LATE_GATE_TOLERANCE)] ? $::env(LATE_GATE_TOLERANCE) : 40}]
set port_gate_tolerance [expr {[info exists ::env(PORT_GATE_TOLERANCE)] ? $::env(PORT_GATE_TOLERANCE) : 12}]
set feed_buffer_delay 40
# Repeated clock wire at SS, ps per um (about 90 ps over 150 um on T10's tree)
set feed_wire_delay 0.6
set stage_estimate [expr {[info exists ::env(DELAY_STAGE_PS)] ? $::env(DELAY_STAGE_PS) : 33}]

# Registers below a clock gate, through buffers and inverters but not through another gate
proc gate_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Mean arrival of a gate's registers less the mean of all registers of its clock, in ps.
# means holds each clock's mean at the corner, taken once for all gates.
proc gate_offset {gate corner means} {
  set name [$gate getName]
  set clock [dict get $::gate_clocks $name]
  set members [dict get $::gate_members $name]
  set total 0.0
  foreach inst $members {
    set total [expr {$total + [register_arrival $inst $corner $clock]}]
  }
  return [expr {$total / [llength $members] - [dict get $means $clock]}]
}

proc clock_means {corner} {
  set means [dict create]
  foreach clock {clk_core clk_cfg} {
    dict set means $clock [mean_clock_arrival $clock $corner]
  }
  return $means
}

# Port register taps
# Sign-off holds every register on a port path to within 5% of the period of its clock's
# mean arrival. The builder's tree spreads the top's registers over about 200 ps, so the
# ungated port registers that land too far from the mean are moved to taps of their own:
# a buffer over each group of nearby registers, fed from the nearest tree net that
# arrives early enough, with delay stages ahead of it until the group meets the mean.
# Gated port registers stay on their gate's branch and are reported.
set port_tolerance [expr {[info exists ::env(PORT_CLOCK_TOLERANCE)] ? $::env(PORT_CLOCK_TOLERANCE) : 15}]
set port_group_size 16
set port_group_reach [expr {25 * $dbu}]



proc group_lead {clock {early 0}} {
  set total 0.0
  foreach inst $::group_members {
    set total [expr {$total + [register_arrival $inst ss $clock]}]
  }
  return [expr {[mean_clock_arrival $clock ss] - $early - $total / [llength $::group_members]}]
}

# A buffer over a group of registers, fed from the nearest tree net that arrives early
# enough, then delayed until the group leads the mean by early ps (a negative early
# trails it). The feed net arrives at least lead ps before that, so that the group's
# clock has at least lead ps of delay stages at SS.
proc tap_group {name clock members candidates center_x center_y {early 0} {lead 0}} {
  set target [expr {[mean_clock_arrival $clock ss] - $early - 40 - $lead}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    # With a lead, the repeated wire to the group counts too, since it is no stage
    if {$lead > 0} {
      set arrival [expr {$arrival + $::feed_wire_delay * $distance / double($::dbu)}]
    }
    if {$arrival > $target} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::tap_master $name]
  set branch [odb::dbNet_create $block ${name}_y]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $branch
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $branch
  }
  $buffer setLocation [expr {int($center_x)}] [expr {int($center_y)}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set ::group_members $members
  delay_before $buffer ${name}_delay [list group_lead $clock $early]
  return 1
}

set port_report {}
set port_tap_count 0

# Groups of nearby registers, in rows of the west to east order: up to port_group_size
# registers within port_group_reach of each group's running centre. entries holds
# {instance x y}; each group is {members center_x center_y}.
proc nearby_groups {entries} {
  set groups {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {
    lassign $entry inst x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members center_x center_y
      if {[llength $members] < $::port_group_size && abs($x - $center_x) + abs($y - $center_y) < $::port_group_reach} {
        lappend members $inst
        set count [llength $members]
        set center_x [expr {($center_x * ($count - 1) + $x) / $count}]
        set center_y [expr {($center_y * ($count - 1) + $y) / $count}]
        lset groups $index [list $members $center_x $center_y]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $inst] $x $y]
    }
  }
  return $groups
}

# Candidate tap nets with their driver's place and arrival at SS: {net x y arrival}. The
# input pin registers' taps are no candidates.
proc tap_candidates {nets clock} {
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {[string match input_clock_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net $x $y [arrival_ps [get_pins [$driver getName]] ss $clock]]
  }
  return $candidates
}

# Port registers of a clock more than tolerance ps from its mean arrival at SS, less
# those named in skip: {{instance x y} ...} for those on the ungated tree (tree_names),
# and the count of the others, which sit behind clock gates
proc ungated_port_registers {ports clock tree_names tolerance skip} {
  set mean [mean_clock_arrival $clock ss]
  set found {}
  set gated 0
  foreach inst [port_registers $ports] {
    set arrival [register_arrival $inst ss $clock]
    if {$arrival eq "" || [dict exists $skip [$inst getName]]} {
      continue
    }
    if {abs($arrival - $mean) <= $tolerance} {
      continue
    }
    if {![dict exists $tree_names [[[$inst findITerm CLK] getNet] getName]]} {
      incr gated
      continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found_xy x y
    lappend found [list $inst $x $y]
  }
  return [list $found $gated]
}

# Input pin registers
# The links' input ports are timed against a reference register at the mean clock
# arrival, with no clock path shared beyond the root. In T14 the 5% OCV derate on about
# 600 ps of unshared insertion, with the minimum and maximum slews, put an input pin
# register's capture clock 84 ps before the reference at SS (setup) and 76 ps after it
# at FF (hold). Hold buffers are about 2.2 times slower at SS than at FF, so no chain
# fitted that window, and 328 endpoints missed hold at FF. An RVT delay stage is also
# about 2.2 times slower at SS than at FF, and the LVT tree about 1.6 times, so a
# register clocked through RVT stages in place of part of the tree arrives at the same
# time at SS and earlier at FF. The ungated input pin registers of clk_core therefore
# all go to taps with at least input_port_lead ps of RVT stages at SS, aimed
# input_port_late ps after the mean at SS; at FF they then lead the mean. The check
# that port registers lie within 5% of the period (44.4 ps) of the mean bounds both.
set input_port_lead [expr {[info exists ::env(INPUT_PORT_LEAD)] ? $::env(INPUT_PORT_LEAD) : 180}]
set input_port_late [expr {[info exists ::env(INPUT_PORT_LATE)] ? $::env(INPUT_PORT_LATE) : 10}]
set input_tapped [dict create]
set input_ports {s_axis_in* m_axis_out_tready}
set tree_nets [ungated_tree_nets $trunk]
set tree_names [dict create]
foreach net $tree_nets {
  dict set tree_names [$net getName] 1
}
lassign [ungated_port_registers $input_ports clk_core $tree_names -1 [dict create]] inputs gated_inputs
set groups [nearby_groups $inputs]
set candidates [tap_candidates $tree_nets clk_core]
set index 0
set input_groups {}
foreach group $groups {
  lassign $group members center_x center_y
  set name input_clock_$index
  if {[tap_group $name clk_core $members $candidates $center_x $center_y [expr {-$input_port_late}] $input_port_lead]} {
    foreach inst $members {
      dict set input_tapped [$inst getName] 1
    }
    lappend input_groups $name $members
    incr index
  }
}
set port_tap_count $index
set input_tap_index $index
detailed_placement
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement

estimate_parasitics -placement
# Nets of each clock's ungated tree
set tree_net_names [dict create]
foreach root [list $trunk $cfg_trunk] {
  foreach net [ungated_tree_nets $root] {
    dict set tree_net_names [$net getName] 1
  }
}

# Branches: each clock gate with the registers below it, and each leaf buffer of the
# ungated tree with the registers on its net. On T9's first tree one ungated leaf, behind
# three buffers of a long branch, came 117 ps after the mean.
proc leaf_registers {buffer} {
  set found {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set gate_members [dict create]
set gate_clocks [dict create]
set gate_inputs [dict create]
set gates {}
# The input pin registers' taps keep their own aim (Input pin registers, above)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match input_clock_* [$inst getName]]} {
    continue
  }
  if {[string match ICG* $master] && ![dict exists $root_gates_by_name [$inst getName]]} {
    set members [gate_registers $inst]
    set input CLK
  } elseif {[string match BUF* $master] && [dict exists $tree_net_names [[[$inst findITerm Y] getNet] getName]]} {
    set members [leaf_registers $inst]
    set input A
  } else {
    continue
  }
  if {[llength $members] == 0} {
    continue
  }
  set clock ""
  foreach candidate {clk_core clk_cfg} {
    if {[register_arrival [lindex $members 0] ss $candidate] ne ""} {
      set clock $candidate
      break
    }
  }
  if {$clock eq ""} {
    continue
  }
  dict set gate_members [$inst getName] $members
  dict set gate_clocks [$inst getName] $clock
  dict set gate_inputs [$inst getName] $input
  lappend gates $inst
}


# Gates with port registers are held closer to the mean, for the port skew limit
set port_gates [dict create]
foreach inst [port_registers {s_axis_in* m_axis_out* scan_out* s_axil_*}] {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      dict set port_gates [[$driver getInst] getName] 1
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}

set gate_report {}
set gate_stages 0
set gate_moves 0
set delayed {}
set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  # Delay of one stage, as the gates delayed in the last round saw it
  if {[llength $delayed]} {
    set total 0.0
    set stages 0
    foreach {gate before count} $delayed {
      set now [arrival_ps [get_pins [[$gate findITerm [dict get $gate_inputs [$gate getName]]] getName]] ss [dict get $gate_clocks [$gate getName]]]
      set total [expr {$total + $now - $before}]
      incr stages $count
    }
    set stage_estimate [expr {max(10.0, $total / $stages)}]
  }
  set early {}
  set late {}
  set worst 0.0
  set means [clock_means ss]
  foreach gate $gates {
    set offset [gate_offset $gate ss $means]
    set worst [expr {max($worst, abs($offset))}]
    if {[dict exists $port_gates [$gate getName]]} {
      lassign [list $port_gate_tolerance $port_gate_tolerance] early_limit late_limit
    } else {
      lassign [list $gate_tolerance $late_gate_tolerance] early_limit late_limit
    }
    if {$offset < -$early_limit && -$offset > $stage_estimate / 2} {
      lappend early [list $gate $offset]
    } elseif {$offset > $late_limit} {
      lappend late [list $gate $offset]
    }
  }
  lappend gate_report [format "round %d: %d gates to delay, %d to feed earlier, worst %.1f ps off the mean, stage %.1f ps" \
    $round [llength $early] [llength $late] $worst $stage_estimate]
  puts [lindex $gate_report end]
  if {[llength $early] + [llength $late] == 0 || $round == $rounds} {
    break
  }
  # Stages ahead of the early gates' clock pins
  set delayed {}
  foreach entry $early {
    lassign $entry gate offset
    set count [expr {max(1, int(round(-$offset / $stage_estimate)))}]
    set input [$gate findITerm [dict get $gate_inputs [$gate getName]]]
    lappend delayed $gate [arrival_ps [get_pins [$input getName]] ss [dict get $gate_clocks [$gate getName]]] $count
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [$input getNet]
      set name gate_delay_${gate_stages}
      set buffer [odb::dbInst_create $block $delay_master $name]
      set next [odb::dbNet_create $block ${name}_y]
      $next setSigType CLOCK
      $input disconnect
      $input connect $next
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr gate_stages
    }
  }
  # Each late gate is fed from the nearest net of its register tree whose driver arrives
  # early enough, counting the wire to the gate, and a buffer beside that driver takes the
  # wire, so that the net gains one short load. The next round delays the gate if it lands
  # early. (On T10 a late gate climbed its own tree only, and a gate far from every net
  # above it stayed 66 to 120 ps late behind the long wire.)
  set candidates {}
  foreach {clock root} [list clk_core $tree_root clk_cfg $cfg_root] {
    set root_net [[$root findITerm Y] getNet]
    foreach net [concat [list $root_net] [ungated_tree_nets $root_net]] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match input_clock_* [[$driver getInst] getName]]} {
        lassign [$driver getAvgXY] found x y
        lappend candidates [list $net $clock $driver $x $y]
      }
    }
  }
  # The last two rounds only delay early gates, whose stages land within a few ps
  if {$round >= $rounds - 1} {
    set late {}
  }
  foreach entry $late {
    lassign $entry gate offset
    set clock [dict get $gate_clocks [$gate getName]]
    set input [$gate findITerm [dict get $gate_inputs [$gate getName]]]
    set wanted [expr {[arrival_ps [get_pins [$input getName]] ss $clock] - $offset - $feed_buffer_delay}]
    lassign [$input getAvgXY] found gate_x gate_y
    set chosen ""
    set nearest 0.0
    foreach candidate $candidates {
      lassign $candidate net net_clock driver x y
      if {$net_clock ne $clock || $net eq [$input getNet]} {
        continue
      }
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$chosen ne "" && $distance >= $nearest} {
        continue
      }
      if {[arrival_ps [get_pins [$driver getName]] ss $clock] + $feed_wire_delay * $distance > $wanted} {
        continue
      }
      set chosen $net
      set nearest $distance
    }
    if {$chosen eq ""} {
      continue
    }
    lassign [[$chosen getFirstOutput] getAvgXY] found x y
    set name gate_feed_${gate_moves}
    set buffer [odb::dbInst_create $block $tap_master $name]
    set branch [odb::dbNet_create $block ${name}_y]
    $branch setSigType CLOCK
    $input disconnect
    $input connect $branch
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_moves
  }

  # A feed buffer's wire to its gate gets repeaters here, which T10 saw as 66 to 120 ps
  # of delay after the last round. Each round therefore measures the tree with them.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $clock_max_wire
  detailed_placement
}
estimate_parasitics -placement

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
  {expr {[mean_clock_arrival clk_core ss] - [mean_clock_arrival clk_cfg ss]}} A $cfg_delay_master]
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM gets a buffer of its own beside its clock pin, fed from a net of the ungated
# tree that arrives sram_early ps ahead of the mean register arrival at SS less about 30 ps
# for the buffer and its wire, at 0.3 ps/um for the distance. One more pass corrects each
# choice by the arrival that the SRAM then sees.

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

set target [expr {[mean_clock_arrival clk_core ss] - $sram_early - 30}]
# A delay stage is a small buffer, and one that also drives an SRAM's tap buffer across the
# block broke the 85 ps clock slew limit (91.2 ps at SS in T12), so its nets are not taps.
set candidates {}
foreach net [ungated_tree_nets $trunk] {
  set driver [$net getFirstOutput]
  if {[[$driver getInst] getMaster] in [list $delay_master $cfg_delay_master]
      || [string match input_clock_* [[$driver getInst] getName]]} {
    continue
  }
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


# Input pin register groups, again
# The taps load their feed nets, the long feed wires get repeaters after each group is
# measured, and the gated branches' rounds, the balance and the SRAM taps move the mean
# after them (in the first try of the taps, made after the gated branches, the groups
# ended from 54 ps before to 42 ps after the mean at SS). Up to four rounds therefore
# measure every group again: an early group gets more stages, and a late one loses
# stages from the end of its chain. Neither changes the load on a feed net.
set input_tolerance [expr {[info exists ::env(INPUT_PORT_TOLERANCE)] ? $::env(INPUT_PORT_TOLERANCE) : 10}]
# One RVT delay stage at SS, as the first try's chains measured it
set input_stage 31.0
proc input_group_offset {members corner} {
  set total 0.0
  foreach inst $members {
    set total [expr {$total + [register_arrival $inst $corner clk_core]}]
  }
  return [expr {$total / [llength $members] - [mean_clock_arrival clk_core $corner]}]
}
# Takes the last delay stage out of the chain ahead of a tap buffer; 0 if there is none
proc remove_last_stage {buffer} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set stage [$driver getInst]
  if {[[$stage getMaster] getName] ne [$::delay_master getName] || [llength [$net getITerms]] != 2} {
    return 0
  }
  # The stage is left unconnected rather than destroyed, since the parasitics estimate
  # fails on a removed net (EST-0104); the removal of loadless clock buffers at the end
  # takes it out.
  set upstream [[$stage findITerm A] getNet]
  $input disconnect
  [$stage findITerm A] disconnect
  $input connect $upstream
  return 1
}
set input_rounds {}
for {set round 1} {$round <= 4} {incr round} {
  set fixed 0
  set worst 0.0
  foreach {name members} $input_groups {
    set error [expr {[input_group_offset $members ss] - $input_port_late}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $input_tolerance} {
      continue
    }
    set buffer [$block findInst $name]
    if {$error < 0} {
      set ::group_members $members
      delay_before $buffer ${name}_more${round} [list group_lead clk_core [expr {-$input_port_late}]]
    } else {
      set count [expr {max(1, int(round($error / $input_stage)))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        if {![remove_last_stage $buffer]} {
          break
        }
      }
      estimate_parasitics -placement
    }
    incr fixed
  }
  lappend input_rounds [format "round %d: %d groups more than %.0f ps off the aim, worst %.1f ps" $round $fixed $input_tolerance $worst]
  puts [lindex $input_rounds end]
  if {$fixed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set input_means [dict create]
foreach corner {ss ff} {
  dict set input_means $corner [mean_clock_arrival clk_core $corner]
}
set input_offsets [dict create ss {} ff {}]
foreach {name members} $input_groups {
  foreach corner {ss ff} {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [register_arrival $inst $corner clk_core]}]
    }
    dict lappend input_offsets $corner [expr {$total / [llength $members] - [dict get $input_means $corner]}]
  }
}
foreach line $input_rounds {
  lappend port_report "  $line"
}
lappend port_report [format "clk_core inputs: %d of %d ungated input pin registers moved to %d taps with at least %.0f ps of stages at SS, aimed %.0f ps after the mean; %d gated ones left on their gates" \
  [dict size $input_tapped] [llength $inputs] $input_tap_index $input_port_lead $input_port_late $gated_inputs]
foreach corner {ss ff} {
  if {[llength [dict get $input_offsets $corner]]} {
    lappend port_report [format "  input taps at %s: groups from %.1f to %.1f ps off the mean" $corner \
      [tcl::mathfunc::min {*}[dict get $input_offsets $corner]] [tcl::mathfunc::max {*}[dict get $input_offsets $corner]]]
  }
}

# The other port registers, as described under Port register taps above
foreach {clock trunk_net ports} [list clk_core $trunk {s_axis_in* m_axis_out* scan_out*} \
    clk_cfg $cfg_trunk {s_axil_*}] {
  set tree_nets [ungated_tree_nets $trunk_net]
  set tree_names [dict create]
  foreach net $tree_nets {
    dict set tree_names [$net getName] 1
  }
  lassign [ungated_port_registers $ports $clock $tree_names $port_tolerance $input_tapped] movable gated

  set groups [nearby_groups $movable]

  set candidates [tap_candidates $tree_nets $clock]

  set index 0
  foreach group $groups {
    lassign $group members center_x center_y
    incr index [tap_group port_clock_${clock}_$index $clock $members $candidates $center_x $center_y]
  }
  set port_tap_count [expr {$port_tap_count + $index}]
  lappend port_report [format "%s: %d port registers moved to %d taps, %d gated ones beyond %d ps left on their gates" \
    $clock [llength $movable] $index $gated $port_tolerance]
}

detailed_placement
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement

# Balance report
set balance_report [open $reports/5_clock_balance.rpt w]
puts $balance_report [format "Partition view (SS): clock tree path %.1f to %.1f ps, insertion taken as %.1f ps" \
  $partition_earliest $partition_latest $partition_insertion]
puts $balance_report [format "Delay stages: register tree %d and root gate branch %d (%s), clk_cfg %d (%s)" \
  $tree_stages $branch_stages $delay_buffer $cfg_stages $cfg_delay_buffer]
foreach corner {ss ff} {
  puts $balance_report [format "Mean register arrival %s: clk_core %.1f ps, clk_cfg %.1f ps" $corner \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_cfg $corner]]
}
puts $balance_report [format "Gated branches: %d gates, %d delay stages, %d late gates fed from an earlier net" \
  [llength $gates] $gate_stages $gate_moves]
foreach line $gate_report {
  puts $balance_report "  $line"
}
foreach corner {ss ff} {
  set offsets {}
  set means [clock_means $corner]
  foreach gate $gates {
    lappend offsets [gate_offset $gate $corner $means]
  }
  puts $balance_report [format "Gated branches at %s after all taps: from %.1f to %.1f ps off the mean" $corner \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
foreach line $port_report {
  puts $balance_report $line
}
puts $balance_report "Output chains rebuilt: [llength $chain_report]"
foreach line $chain_report {
  puts $balance_report "  $line"
}
foreach {clock ports} {clk_core {s_axis_in* m_axis_out* scan_out*} clk_cfg s_axil_*} {
  foreach corner {ss ff} {
    set mean [mean_clock_arrival $clock $corner]
    set offsets {}
    foreach inst [port_registers $ports] {
      set arrival [register_arrival $inst $corner $clock]
      if {$arrival ne ""} {
        lappend offsets [expr {$arrival - $mean}]
      }
    }
    puts $balance_report [format "Port registers of %s at %s: %d, from %.1f to %.1f ps off the mean" $clock $corner \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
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

# The tree before repair, for analysis of the repair's input
write_db $out/5_cts_tree.odb

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc

# Electrical repair, with long wires buffered: a 330 um wire from one buffer to the
# channel 3 distribution registers left 818 ps of slew at sign-off in T7
read_sdc $func_sdc
repair_design -max_wire_length $data_max_wire
detailed_placement
estimate_parasitics -placement

# Setup repair in func, where scan_en is 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold repair with scan_en free, so that the shift paths are repaired too. With both
# corners loaded the port budgets' reference register is about 35 ps early at FF, so
# input paths get more buffers than sign-off needs, and the default limit of 20% of
# the instances stopped the repair (RSZ-0060). Should it stop, what it has inserted
# stays.
unset_case_analysis [get_ports scan_en]
set hold_result "hold repair complete"
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 40} message]} {
  set hold_result "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $reports/5_cts.rpt
file delete $report
append_line $report $hold_result
report_corner_timing $report "after the tree, placement parasitics"
report_clock_tree $report

# Clock gates with a long output wire
# The builder puts each gated branch's first buffer among the branch's registers and leaves
# the gate beside its enable logic, and repair_clock_nets buffers only a wire longer than
# its limit. In T14 an ICGx1 drove its branch's first buffer 26 um away, and the routed
# clock slew there was 89.9 ps at SS, over the 85 ps limit. A gate whose farthest load is
# more than gate_reach_x2 um away takes the x2 size of its flavour, and more than
# gate_reach_x3 um the x3 size. This comes after the repairs: checked right after the
# builder, the same gate's wire was under 12 um, and the legalization of the repairs'
# buffers, which moves cells by up to 10 um, left it 25.6 um long. The root gates are
# left as they are: each drives a buffer placed beside it.
set gate_reach_x2 [expr {[info exists ::env(CTS_GATE_REACH_X2)] ? $::env(CTS_GATE_REACH_X2) : 12}]
set gate_reach_x3 [expr {[info exists ::env(CTS_GATE_REACH_X3)] ? $::env(CTS_GATE_REACH_X3) : 24}]
set gate_sizes [dict create x2 0 x3 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx1_(ASAP7_75t_(R|L|SL))$} $master_name -> suffix] || [dict exists $root_gates_by_name [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
  }
  if {$reach > $gate_reach_x3} {
    set size x3
  } elseif {$reach > $gate_reach_x2} {
    set size x2
  } else {
    continue
  }
  set new_master [[ord::get_db] findMaster ICG${size}_$suffix]
  if {$new_master eq "NULL"} {
    error "no master ICG${size}_$suffix"
  }
  $inst swapMaster $new_master
  dict incr gate_sizes $size
}
detailed_placement
set handle [open $reports/5_clock_balance.rpt a]
puts $handle [format "Clock gates with a long output wire: %d to x2, %d to x3" [dict get $gate_sizes x2] [dict get $gate_sizes x3]]
close $handle


# Tree buffers whose loads have all moved to port taps are removed, with the buffers
# that fed only them. This comes last, because the parasitics estimate fails on a
# removed net (EST-0104).
set removed_buffers 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getBTerms] ne ""} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr removed_buffers
    }
  }
}
set handle [open $reports/5_clock_balance.rpt a]
puts $handle "Clock buffers without loads removed: $removed_buffers"
close $handle

global_connect
write_db $out/5_cts.odb
