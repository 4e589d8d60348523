# Timing ECO on the routed database, one corner a session
#
# Sign-off times each corner in a session of its own, and at_mean_arrival picks the port
# budgets' reference register for the corners that are loaded. With SS and FF in one
# session the flow's reference register differs from sign-off's, which moved port slacks
# by several ps (hold at FF read -7.3 ps in such a session where sign-off read -0.3).
# Each timing step here therefore loads one corner, reads the last extracted parasitics
# and the level's constraints, as sign-off does.
#
# ECO_STEP:
#   clock   SS and FF: clock nets over the slew limit get a second driver, and port
#           registers far from the mean clock arrival move to a clock net of their own
#           branch nearer the mean
#   holds   FF: the failing hold endpoints with the cells of each one's worst path, and
#           the hold slack at every cell's output
#   repair  SS: faster flavours on failing setup paths where hold allows, then slower
#           flavours on the hold list's paths where setup allows
#   insert  SS: buffers before the endpoints that are still on the hold list, cut back
#           where setup would fail
#   route   detailed route of the nets that clock or insert left without wires, then
#           a new extraction
#   report  ECO_CORNER: slack and the worst paths, for the stage report
# flow/eco.sh runs the steps in order.
#
# A swap between the R, L and SL flavours of a cell keeps its footprint, pins and wires,
# so no net is rerouted for it. A moved clock pin or a new buffer needs an incremental
# route, and the detailed router then can stop on a pin of an untouched net that it finds
# no access point for (DRT-1231). The route step lists such nets, eco.sh runs it again
# with their wires removed too, and as a last resort every wire is removed and the whole
# level is detailed-routed again on the global router's guides.

source flow/common.tcl
source flow/corners.tcl

set step $::env(ECO_STEP)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 1.0}]
# With ECO_SETUP_GUARD=G, endpoints of paths launched by a hardened block also get setup
# swaps up to G ps of setup slack at SS, not just the margin. The partition's timing view
# is written from the partition alone, and flat timing of T25 read 6.9 ps less setup
# than sign-off on the path from partition 0's stat_drop to a statistics counter: 4.1 ps
# at the partition's output and the rest in the top's first gates, which the slower edge
# reached (sign-off +3.4 ps, flat -3.5 ps).
set setup_guard [expr {[info exists ::env(ECO_SETUP_GUARD)] && $::env(ECO_SETUP_GUARD) ne "" ? $::env(ECO_SETUP_GUARD) : ""}]
# A cell made slower for hold keeps this much setup slack at SS
set hold_swap_setup_margin [expr {[info exists ::env(ECO_HOLD_SWAP_SETUP_MARGIN)] ? $::env(ECO_HOLD_SWAP_SETUP_MARGIN) : 15.0}]
# ECO_NAME names the database and the files of a round: 6_eco for the ECO stage, another
# name for a later round on its result (flow/closure_top.sh)
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "6_eco"}]
set database $out/$eco_name.odb
set hold_list $out/${eco_name}_holds.txt
set hold_slacks $out/${eco_name}_hold_slacks.txt
# A cell made faster for setup keeps this much hold slack at FF. With ECO_SWAP_FF_RATIO set,
# the hold that a swap costs at FF is taken as that ratio of what it gains at SS, and the
# endpoint register may be swapped too. The ratio was measured on the top's input pin
# paths (T18): a BUFx2 from R to SL gained 13.1 ps at SS and cost 3.4 ps at FF, and the
# register from R to SL gained 9.0 ps and cost 0.1 ps.
set hold_swap_margin [expr {[info exists ::env(ECO_SETUP_SWAP_HOLD_MARGIN)] ? $::env(ECO_SETUP_SWAP_HOLD_MARGIN) : 10.0}]
set swap_ff_ratio [expr {[info exists ::env(ECO_SWAP_FF_RATIO)] ? $::env(ECO_SWAP_FF_RATIO) : ""}]
set report $reports/$eco_name.rpt
# With ECO_HOLD_GUARD=G, endpoints of paths from a hardened block's output whose setup
# slack at FF is at least ECO_HOLD_GUARD_SETUP ps (300 by default) get hold buffers up to
# G ps of hold at FF, not just the margin: an incremental route that reroutes an
# untouched net beside the changes took 12.7 ps of hold from a partition output's direct
# net to a statistics register (T22) and 6.8 ps from another (T23), where setup had over
# 500 ps to spare at SS. Such entries of the hold list are marked guard, and the hold
# swaps leave them alone. Without the block condition, T23 had 3,347 such endpoints.
# The wire delay of the block output's net counts as unsure: the entry's slack is the hold
# slack less that delay, so a chain covers the net rerouted straight. T24's route took a
# net that had 15.3 ps of hold, over the guard, from 35.3 to 14.0 ps of wire delay.
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] && $::env(ECO_HOLD_GUARD) ne "" ? $::env(ECO_HOLD_GUARD) : ""}]
set hold_guard_setup [expr {[info exists ::env(ECO_HOLD_GUARD_SETUP)] ? $::env(ECO_HOLD_GUARD_SETUP) : 300.0}]
# Paths are searched up to this much wire delay over the guard
set guard_wire_limit 60.0
# Hold buffers: BUFx2 in RVT, about 10 ps each at FF, in chains long enough
# for the margin and a little more
set insert_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
set insert_stage_ff 10.0
set insert_margin [expr {[info exists ::env(ECO_INSERT_MARGIN)] ? $::env(ECO_INSERT_MARGIN) : 3.0}]
# With ECO_HOLD_FLAVOURS=1 each chain is the mix of BUFx2 flavours that covers its miss at
# FF for the least delay at SS. Delays of one BUFx2 on the top's input pin paths (T16),
# FF and SS, with the FF figure taken about 7% low:
#   R 12.0 and 26.5 ps, L 10.0 and 19.8 ps, SL 8.9 and 16.1 ps
# SL buys the most hold for the setup that it takes, so short misses get SL stages.
set insert_flavours [expr {[info exists ::env(ECO_HOLD_FLAVOURS)] && $::env(ECO_HOLD_FLAVOURS)}]
set flavour_delays {BUFx2_ASAP7_75t_R {11.2 26.5} BUFx2_ASAP7_75t_L {9.3 19.8} BUFx2_ASAP7_75t_SL {8.3 16.1}}
set insert_setup_margin [expr {[info exists ::env(ECO_INSERT_SETUP_MARGIN)] ? $::env(ECO_INSERT_SETUP_MARGIN) : 10.0}]
# Clock nets with a sink slew over this at SS get a second driver. The tree is built to
# 85 ps at SS.
set split_slew [expr {[info exists ::env(ECO_SPLIT_SLEW)] ? $::env(ECO_SPLIT_SLEW) : 82.0}]
# Port registers further than this from the mean clock arrival move to another clock net.
# Sign-off allows 5% of the period (44.4 ps at clk_core).
set retap_limit [expr {[info exists ::env(ECO_RETAP_LIMIT)] ? $::env(ECO_RETAP_LIMIT) : 30.0}]

proc load_corner {corner} {
  read_db $::database
  read_corner_libraries [list $corner]
  set ::clock_tree_built 1
  # Extracted parasitics only: a swap changes no wire. (Estimates taken first make every
  # swap call the global router's callback, which crashed on this database.)
  source $::platform/setRC.tcl
  read_spef -corner $corner [expr {[file exists $::out/$::eco_name.spef] ? "$::out/$::eco_name.spef" : "$::out/6_route.spef"}]
  read_sdc $::env(SDC_FILE)
}

# Flavours from slow to fast
proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc neighbour_master {master direction} {
  set found [flavour $master]
  if {![llength $found]} {
    return ""
  }
  lassign $found base vt
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[llength [get_lib_cells -quiet $name]] == 0} {
    return ""
  }
  return $name
}

# Failing endpoints of one side with the cells of each one's worst path, from the endpoint
# back, the launching register left out, and the cell input pins on it: {endpoint slack_ps
# {cell ...} {pin ...}}
# The clock network is left alone: a path from a hardened block lists the block's clock
# buffers among its cells, and a swap there moves the block's every register.
proc failing_ends {side margin {from_blocks 0}} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]
  set found {}
  foreach end $ends {
    # A port has no cell of its own to swap before it, and get_pins does not find it
    if {[[[$end vertex] pin] is_top_level_port]} {
      continue
    }
    set cells {}
    set inputs {}
    foreach pin [lrange [[$end path] pins] 1 end-1] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [$pin instance]]
      } elseif {[get_property $pin direction] eq "input"} {
        lappend inputs [get_full_name $pin]
      }
    }
    # With from_blocks, only paths launched by a hardened block: the path's pins run from
    # the endpoint back, so the last cell is the launching one
    if {$from_blocks && (![llength $cells] || ![[[sta::sta_to_db_inst [get_cells [lindex $cells end]]] getMaster] isBlock])} {
      continue
    }
    lappend found [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] $cells $inputs]
  }
  return $found
}

# Wire delay in ps at FF, early, from the driver of a load pin's net to that pin: the larger
# of the rising and the falling one, and 0 where either arrival is missing
proc block_net_wire_delay {load} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0.0
  }
  set worst 0.0
  foreach edge {rise fall} {
    set at_load [get_property $load arrival_min_$edge]
    set at_driver [get_property $drivers arrival_min_$edge]
    if {[string is double -strict $at_load] && [string is double -strict $at_driver]} {
      set worst [expr {max($worst, $at_load - $at_driver)}]
    }
  }
  return $worst
}

# Setup slack at a pin in ps, and a large number where no path is timed
proc setup_slack_at {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# Hold slack at FF by cell from the holds step's file: at its outputs alone, or with a
# register's data pins too
proc read_hold_slacks {with_data} {
  set found [dict create]
  set handle [open $::hold_slacks]
  while {[gets $handle line] >= 0} {
    lassign $line name slack kind
    if {$kind eq "data" && !$with_data} {
      continue
    }
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  close $handle
  return $found
}

# A faster register launches earlier: from RVT to SLVT its clock-to-output fell by about
# 10 ps at FF, and T19's third round, which swapped endpoint registers without this
# check, broke hold by up to 10 ps at FF on link paths from the input pin registers and by
# 8 ps at SS on a scan path. A register is swapped only where its outputs keep
# register_swap_hold of hold at FF before the swap (holds step) and at SS after it.
set register_swap_hold 15.0
proc register_swap_allowed {inst output_hold_ff} {
  set name [get_full_name $inst]
  if {![dict exists $output_hold_ff $name] || [dict get $output_hold_ff $name] < $::register_swap_hold} {
    return 0
  }
  return [expr {[output_slack $inst min] >= $::hold_margin}]
}

# The BUFx2 flavours of a hold chain that give at least needed ps at FF for the least delay
# at SS, up to six stages; the longest chain of SL stages where none covers it
proc hold_chain {needed} {
  set best {}
  set best_cost 1e30
  lassign [dict get $::flavour_delays BUFx2_ASAP7_75t_R] r_ff r_ss
  lassign [dict get $::flavour_delays BUFx2_ASAP7_75t_L] l_ff l_ss
  lassign [dict get $::flavour_delays BUFx2_ASAP7_75t_SL] sl_ff sl_ss
  for {set r 0} {$r <= 6} {incr r} {
    for {set l 0} {$r + $l <= 6} {incr l} {
      for {set sl 0} {$r + $l + $sl <= 6} {incr sl} {
        if {$r + $l + $sl == 0 || $r * $r_ff + $l * $l_ff + $sl * $sl_ff < $needed} {
          continue
        }
        set cost [expr {$r * $r_ss + $l * $l_ss + $sl * $sl_ss}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [concat [lrepeat $sl BUFx2_ASAP7_75t_SL] [lrepeat $l BUFx2_ASAP7_75t_L] [lrepeat $r BUFx2_ASAP7_75t_R]]
        }
      }
    }
  }
  if {![llength $best]} {
    set best [lrepeat 6 BUFx2_ASAP7_75t_SL]
  }
  return $best
}

proc output_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers that a data port reaches through buffers, inverters and at most one other
# gate (the valid registers take their port through their synchronous reset's gate).
# Clock, scan enable and test mode ports are left out, and ports that match none of
# patterns.
proc port_registers {{patterns *}} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk_|scan_en|test_mode)} [$bterm getName]]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net gates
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
        set next_gates [expr {$gates + ![regexp {^(BUF|INV|HB)} [$master getName]]}]
        if {$next_gates > 1} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND}} {
            continue
          }
          if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
            lappend queue [list [$other getNet] $next_gates]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Clock arrival of a register's clock pin at each corner: {clock {corner ps ...}}, or empty
proc register_arrivals {inst} {
  set pin [get_pins -quiet [[$inst findITerm CLK] getName]]
  if {$pin eq ""} {
    return {}
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} {
    return {}
  }
  set clock [lindex [dict keys $times] 0]
  set arrivals [dict create]
  dict for {corner seconds} [dict get $times $clock] {
    dict set arrivals $corner [expr {$seconds * 1e12}]
  }
  return [list $clock $arrivals]
}

# The clock gate above a clock net, or the root, so that a register changes nets only
# within its own gate's branch
proc clock_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return root
    }
  }
}

# Whether a clock net is the output of one of the top's input pin register taps: the tap
# buffers are input_clock_N, and their delay stages, input_clock_N_delay_K and the like,
# drive the earlier nets of the chain
proc input_tap_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^input_clock_[0-9]+$} [[$driver getInst] getName]]}]
}

# Wires of the nets whose pins changed are removed, and the global router gives them
# guides. The route step detailed-routes them in a session of its own.
proc prepare_route {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  write_db $::database
  file delete $::out/${::eco_name}_reroute.txt
  close [open $::out/${::eco_name}_unrouted w]
}

proc start_incremental_route {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

switch $step {
  clock {
    read_db $database
    read_corner_libraries {ss ff}
    set ::clock_tree_built 1
    source $platform/setRC.tcl
    foreach corner {ss ff} {
      read_spef -corner $corner [expr {[file exists $out/$eco_name.spef] ? "$out/$eco_name.spef" : "$out/6_route.spef"}]
    }
    read_sdc $::env(SDC_FILE)
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    start_incremental_route
    set touched [dict create]

    # Clock nets with a sink over the slew limit at SS get a second driver beside the
    # first, which takes the half of the sinks on the far side along the net's longer axis
    set existing [$block getInsts]
    set splits 0
    foreach net [clock_network_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set sinks {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
      if {$worst <= $split_slew || [llength $sinks] < 2} {
        continue
      }
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set sinks [lsort -integer -index $axis $sinks]
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      set input [[$inst findITerm A] getNet]
      set name clock_split_$splits
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $branch
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set half [expr {[llength $sinks] / 2}]
      set coordinates [expr {$axis == 1 ? $xs : $ys}]
      set position [expr {$axis == 1 ? $x : $y}]
      if {$position - [tcl::mathfunc::min {*}$coordinates] < [tcl::mathfunc::max {*}$coordinates] - $position} {
        set moved [lrange $sinks $half end]
      } else {
        set moved [lrange $sinks 0 [expr {$half - 1}]]
      }
      foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      foreach changed [list $input $net $branch] {
        dict set touched [$changed getName] $changed
      }
      incr splits
      append_line $report [format "split %s: %.1f ps at SS, %d of %d sinks to %s" \
        [$net getName] $worst [llength $moved] [llength $sinks] $name]
    }
    append_line $report "SS: $splits clock nets split"
    if {$splits} {
      set locked {}
      foreach inst $existing {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
    }

    # Port registers more than retap_limit ps from their clock's mean arrival at SS or FF
    # move to the clock net of their own gate's branch, within 40 um, whose registers
    # arrive nearest the mean at both corners. Mean arrival of the registers on each clock
    # net, at each corner:
    set net_sums [dict create]
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set found [register_arrivals $inst]
      if {![llength $found]} {
        continue
      }
      lassign $found clock arrivals
      set name [[$clock_pin getNet] getName]
      foreach corner {ss ff} {
        dict set net_sums $name $corner [expr {[dict get $arrivals $corner] + ([dict exists $net_sums $name $corner] ? [dict get $net_sums $name $corner] : 0.0)}]
      }
      dict set net_sums $name count [expr {1 + ([dict exists $net_sums $name count] ? [dict get $net_sums $name count] : 0)}]
      dict set net_sums $name clock $clock
    }
    set candidates {}
    dict for {name sums} $net_sums {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set count [dict get $sums count]
      lappend candidates [list $net [dict get $sums clock] [clock_domain $net] $x $y \
        [expr {[dict get $sums ss] / $count}] [expr {[dict get $sums ff] / $count}]]
    }
    set means [dict create]
    foreach clock [lsort -unique [lmap candidate $candidates {lindex $candidate 1}]] {
      foreach corner {ss ff} {
        dict set means $clock $corner [mean_clock_arrival $clock $corner]
      }
    }

    set moves 0
    foreach inst [port_registers] {
      set found [register_arrivals $inst]
      if {![llength $found]} {
        continue
      }
      lassign $found clock arrivals
      set offset_ss [expr {[dict get $arrivals ss] - [dict get $means $clock ss]}]
      set offset_ff [expr {[dict get $arrivals ff] - [dict get $means $clock ff]}]
      set offset [expr {max(abs($offset_ss), abs($offset_ff))}]
      if {$offset <= $retap_limit} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      # The top's input pin registers sit on taps after the mean at SS and before it at FF
      # on purpose (flow/cts_top.tcl, Input pin registers). On T16 this step moved 45 of
      # them, 40 to 43 ps after the mean at SS, onto ordinary leaves, and they then carried
      # the worst hold misses at FF (-35.6 ps, against -12.3 ps on the taps).
      if {[input_tap_net $old_net]} {
        continue
      }
      set domain [clock_domain $old_net]
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      set best ""
      foreach candidate $candidates {
        lassign $candidate net net_clock net_domain x y net_ss net_ff
        if {$net_clock ne $clock || $net_domain ne $domain || $net eq $old_net} {
          continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > 40} {
          continue
        }
        set error [expr {max(abs($net_ss - [dict get $means $clock ss]), abs($net_ff - [dict get $means $clock ff]))}]
        set cost [expr {$error + 0.2 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $error]
        }
      }
      if {$best eq "" || [lindex $best 2] > $offset - 5} {
        append_line $report [format "retap %s: %.1f ps at SS, %.1f ps at FF off the mean, no better net" \
          [$inst getName] $offset_ss $offset_ff]
        continue
      }
      set new_net [lindex $best 1]
      $clock_pin disconnect
      $clock_pin connect $new_net
      dict set touched [$old_net getName] $old_net
      dict set touched [$new_net getName] $new_net
      incr moves
      append_line $report [format "retap %s: %.1f ps at SS, %.1f ps at FF off the mean, to %s (its registers %.1f ps off)" \
        [$inst getName] $offset_ss $offset_ff [$new_net getName] [lindex $best 2]]
    }
    append_line $report "SS and FF: $moves port registers moved to other clock nets"
    if {[dict size $touched]} {
      prepare_route [dict values $touched]
    }
  }
  holds {
    # Hold with scan_en free covers the functional and the shift mode's checks
    load_corner ff
    set ends [failing_ends min $hold_margin]
    set guarded {}
    if {$hold_guard ne ""} {
      set listed [dict create]
      foreach end $ends {
        dict set listed [lindex $end 0] 1
      }
      set wire_total 0.0
      foreach end [failing_ends min [expr {$hold_guard + $guard_wire_limit}] 1] {
        lassign $end endpoint slack cells inputs
        if {[dict exists $listed $endpoint] || [setup_slack_at [get_pins $endpoint]] < $hold_guard_setup} {
          continue
        }
        # The block output's net on the path: its load is the input nearest the block
        set load [expr {[llength $inputs] ? [lindex $inputs end] : $endpoint}]
        set wire [block_net_wire_delay [get_pins $load]]
        if {$slack - $wire < $hold_guard} {
          lappend guarded [list $endpoint [expr {$slack - $wire}] $cells $inputs guard]
          set wire_total [expr {$wire_total + $wire}]
        }
      }
    }
    set handle [open $hold_list w]
    foreach end [concat $ends $guarded] {
      puts $handle $end
    }
    close $handle
    append_line $report "FF: [llength $ends] endpoints with hold slack under $hold_margin ps"
    foreach end $ends {
      append_line $report [format "  %-50s %8.2f ps  %s" {*}[lrange $end 0 2]]
    }
    if {$hold_guard ne ""} {
      append_line $report [format "FF: %d more endpoints from blocks with hold slack less their net's wire delay under %.1f ps and setup slack of %.0f ps or more, guarded (wire delay %.1f ps on average)" \
        [llength $guarded] $hold_guard $hold_guard_setup [expr {[llength $guarded] ? $wire_total / [llength $guarded] : 0.0}]]
    }
    # Hold slack at each cell's output, which a setup swap at SS must leave in place
    set handle [open $hold_slacks w]
    foreach pin [get_pins -filter "direction == output" */*] {
      set slack [get_property $pin slack_min]
      if {$slack ne ""} {
        puts $handle "[get_full_name [$pin instance]] $slack"
      }
    }
    # and at each register's data pins, marked so, since a faster register changes its own
    # hold time
    foreach pin [all_registers -data_pins] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && [string is double -strict $slack]} {
        puts $handle "[get_full_name [$pin instance]] $slack data"
      }
    }
    close $handle
  }
  repair {
    load_corner ss
    read_sdc $::env(FUNC_SDC_FILE)
    # Registers' own hold counts only where the endpoint register may be swapped
    set hold_at [read_hold_slacks [expr {$swap_ff_ratio ne ""}]]
    set output_hold_at [read_hold_slacks 0]

    # Setup: along each failing endpoint's worst path, the first cell whose faster flavour
    # improves the endpoint and whose output keeps the hold margin at FF; until no endpoint
    # fails or no swap helps. (repair_timing -sequence vt_swap crashed in the global
    # router's callback on this database.)
    set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set swaps 0
    # Hold at FF that the swaps so far are taken to have cost, by cell
    set spent [dict create]
    for {set pass 0} {$pass < 20} {incr pass} {
      set ends [failing_ends max $setup_margin]
      if {$setup_guard ne "" && $setup_guard > $setup_margin} {
        set listed {}
        foreach end $ends {
          dict set listed [lindex $end 0] 1
        }
        foreach end [failing_ends max $setup_guard 1] {
          if {![dict exists $listed [lindex $end 0]]} {
            lappend ends $end
          }
        }
      }
      set progress 0
      foreach end $ends {
        lassign $end endpoint slack cells
        if {$swap_ff_ratio ne ""} {
          lappend cells [get_full_name [[get_pins $endpoint] instance]]
        }
        foreach name $cells {
          set faster [neighbour_master [get_property [get_cells $name] ref_name] 1]
          if {$faster eq "" || ![dict exists $hold_at $name]} {
            continue
          }
          set left [expr {[dict get $hold_at $name] - ([dict exists $spent $name] ? [dict get $spent $name] : 0.0)}]
          if {$left < $hold_swap_margin} {
            continue
          }
          set inst [get_cells $name]
          set old [get_property $inst ref_name]
          replace_cell $inst [get_lib_cells $faster]
          set now [get_property [get_pins $endpoint] slack_max]
          set cost [expr {$swap_ff_ratio eq "" ? 0.0 : $swap_ff_ratio * ($now - $slack)}]
          set register [expr {[[sta::sta_to_db_inst $inst] findITerm CLK] ne "NULL"}]
          set allowed [expr {$swap_ff_ratio eq "" || !$register || [register_swap_allowed $inst $output_hold_at]}]
          if {$now > $slack + 0.05 && $left - $cost >= $hold_swap_margin && $allowed} {
            dict set spent $name [expr {[dict get $hold_at $name] - $left + $cost}]
            append_line $report [format "setup %s (%.2f ps): %s %s -> %s, now %.2f ps" $endpoint $slack $name $old $faster $now]
            incr swaps
            set progress 1
            break
          }
          replace_cell $inst [get_lib_cells $old]
        }
      }
      if {!$progress} {
        break
      }
    }
    set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    append_line $report [format "SS: %d setup swaps, worst setup %.2f -> %.2f ps%s" $swaps $before $after \
      [expr {$setup_guard ne "" ? " (paths from hardened blocks guarded to $setup_guard ps)" : ""}]]

    # Hold: for each endpoint of the FF list, the first cell from its end that can be made
    # slower and keep its setup margin at SS
    set handle [open $hold_list]
    set ends [split [string trim [read $handle]] "\n"]
    close $handle
    foreach end $ends {
      if {$end eq ""} {
        continue
      }
      lassign $end endpoint slack cells - kind
      if {$kind eq "guard"} {
        continue
      }
      set done ""
      foreach name $cells {
        set inst [get_cells $name]
        set old [get_property $inst ref_name]
        set slower [neighbour_master $old -1]
        if {$slower eq ""} {
          continue
        }
        replace_cell $inst [get_lib_cells $slower]
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set local [output_slack $inst max]
        if {$local < $hold_swap_setup_margin || $worst < min($after, 0) - 0.01} {
          replace_cell $inst [get_lib_cells $old]
          continue
        }
        set done [format "%s %s -> %s (setup slack there %.1f ps)" $name $old $slower $local]
        break
      }
      if {$done eq ""} {
        append_line $report [format "hold %s (%.2f ps): no cell on its path can be made slower" $endpoint $slack]
      } else {
        append_line $report [format "hold %s (%.2f ps): %s" $endpoint $slack $done]
      }
    }
    write_db $database
  }
  insert {
    # Hold buffers for the endpoints that swaps left failing, in the SS session. The FF
    # slack of the hold list sets a chain's length, and a buffer that leaves the endpoint
    # less than insert_setup_margin of setup slack at SS is taken out again.
    # With ECO_INSERT_POINT=margin a chain goes before the pin of the hold path, the
    # endpoint or a cell input on it, with the most setup slack at SS, and a buffer must
    # leave that pin the margin too. Before the endpoint alone, the top's closure round on
    # T16 could not place one buffer on 17 statistics and divider endpoints with 20 to
    # 45 ps of setup slack, since an RVT BUFx2 costs about 25 ps at SS there.
    set insert_point [expr {[info exists ::env(ECO_INSERT_POINT)] ? $::env(ECO_INSERT_POINT) : "endpoint"}]
    if {$insert_point ni {endpoint margin}} {
      error "ECO_INSERT_POINT must be endpoint or margin"
    }
    load_corner ss
    set handle [open $hold_list]
    set ends [split [string trim [read $handle]] "\n"]
    close $handle
    set output_hold_at [expr {$insert_flavours ? [read_hold_slacks 0] : {}}]
    set block [ord::get_db_block]
    set existing [$block getInsts]
    set inserted {}
    set count 0
    start_incremental_route
    foreach end $ends {
      if {$end eq ""} {
        continue
      }
      lassign $end endpoint slack - inputs kind
      set end_pin [get_pins $endpoint]
      set pin $end_pin
      if {$insert_point eq "margin"} {
        set best [setup_slack_at $end_pin]
        foreach name $inputs {
          set candidate [get_pins -quiet $name]
          if {[llength $candidate] == 1 && [setup_slack_at $candidate] > $best} {
            set best [setup_slack_at $candidate]
            set pin $candidate
          }
        }
      }
      set needed [expr {($kind eq "guard" ? $hold_guard : $hold_margin + $insert_margin) - $slack}]
      set setup_before [setup_slack_at $end_pin]
      set register_swap ""
      if {$insert_flavours} {
        set masters [hold_chain $needed]
        # Where the chain would take setup under the margin, a faster endpoint register
        # makes room first: its setup time falls by about 9 ps from R to SL (T18), and its
        # hold time changes by 1.3 ps at most, which the chain then covers too
        set cost [tcl::mathop::+ {*}[lmap master $masters {lindex [dict get $flavour_delays $master] 1}]]
        set register [[get_pins $endpoint] instance]
        while {min([setup_slack_at $pin], [setup_slack_at $end_pin]) - $cost < $insert_setup_margin} {
          set old [get_property $register ref_name]
          set faster [neighbour_master $old 1]
          if {$faster eq ""} {
            break
          }
          set room [setup_slack_at $end_pin]
          replace_cell $register [get_lib_cells $faster]
          if {[setup_slack_at $end_pin] <= $room + 0.05 || ![register_swap_allowed $register $output_hold_at]} {
            replace_cell $register [get_lib_cells $old]
            break
          }
          set register_swap [format ", register %s -> %s" $old $faster]
        }
        if {$register_swap ne ""} {
          set masters [hold_chain [expr {$needed + 1.5}]]
        }
      } else {
        set masters [lrepeat [expr {max(1, int(ceil($needed / $insert_stage_ff)))}] $insert_cell]
      }
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set chain {}
      set stopped 0
      foreach master $masters {
        # A stage that takes setup under the margin comes out, and in flavour mode a
        # faster one is tried in its place
        set tries [expr {$insert_flavours && $master ne "BUFx2_ASAP7_75t_SL" ? [list $master BUFx2_ASAP7_75t_SL] : [list $master]}]
        foreach try $tries {
          insert_buffer -load_pins $pin -buffer_cell $try -location $location \
            -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
          # The new buffer drives the endpoint
          set buffer [[[$db_pin getNet] getFirstOutput] getInst]
          incr count
          if {[setup_slack_at $pin] >= $insert_setup_margin && [setup_slack_at $end_pin] >= $insert_setup_margin} {
            lappend chain [$buffer getName]
            break
          }
          # remove_buffers strips every buffer when it is given none
          set cells [get_cells -quiet [$buffer getName]]
          if {[llength $cells] != 1} {
            error "hold buffer [$buffer getName] not found for removal"
          }
          remove_buffers $cells
          if {$try eq [lindex $tries end]} {
            set stopped 1
          }
        }
        if {$stopped} {
          break
        }
      }
      set flavours [lmap name $chain {lindex [split [[[$block findInst $name] getMaster] getName] _] end}]
      append_line $report [format "insert %s (FF hold %.2f ps): %d of %d buffers%s%s%s, SS setup slack %.1f -> %.1f ps" \
        $endpoint $slack [llength $chain] [llength $masters] \
        [expr {[llength $chain] ? " ([join $flavours { }])" : ""}] \
        [expr {$pin eq $end_pin ? "" : " at [get_full_name $pin]"}] $register_swap $setup_before [setup_slack_at $end_pin]]
      lappend inserted {*}$chain
    }
    append_line $report "SS: [llength $inserted] hold buffers inserted"

    if {[llength $inserted]} {
      # Only the new cells move in legalization
      set moved {}
      foreach inst $existing {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend moved $inst
        }
      }
      detailed_placement
      foreach inst $moved {
        $inst setPlacementStatus PLACED
      }

      # Wires of the nets whose pins changed are rerouted
      set touched {}
      foreach name $inserted {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
          }
        }
      }
      prepare_route $touched
    }
  }
  route {
    # Nets that an earlier try stopped on, or every net as a last resort
    read_db $database
    set block [ord::get_db_block]
    set destroyed 0
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    } elseif {[file exists $out/${eco_name}_reroute.txt]} {
      set handle [open $out/${eco_name}_reroute.txt]
      foreach name [split [string trim [read $handle]] "\n"] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      close $handle
    }
    append_line $report "route: wires of $destroyed more nets removed"

    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      set nets {}
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set slash [string last / $pin]
        set inst [$block findInst [string map {"\\" ""} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} {
          continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      if {![llength $nets]} {
        error "detailed route stopped: $message"
      }
      set handle [open $out/${eco_name}_reroute.txt a]
      foreach name [lsort -unique $nets] {
        puts $handle $name
      }
      close $handle
      append_line $report "route: stopped on [llength [lsort -unique $nets]] pins without access points ([join [lsort -unique $nets] {, }])"
      exit 3
    }
    check_antennas -report_file $reports/${eco_name}_antennas.rpt
    set markers 0
    if {[file exists $reports/${eco_name}_drc.rpt]} {
      set handle [open $reports/${eco_name}_drc.rpt]
      set markers [regexp -all -line {^\s*violation type} [read $handle]]
      close $handle
    }
    append_line $report "route: router DRC markers $markers"
    write_db $database
    file delete $out/${eco_name}_reroute.txt $out/${eco_name}_unrouted

    read_corner_libraries {ss}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$eco_name.spef
  }
  report {
    set corner $::env(ECO_CORNER)
    load_corner $corner
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_sdc $::env(FUNC_SDC_FILE)
    append_line $report [format "%s: setup (func) %.2f ps, hold (scan_en free) %.2f ps" \
      $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
    if {$corner eq "ss"} {
      report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 2 >> $report
    }
    if {$corner eq "ff"} {
      unset_case_analysis [get_ports scan_en]
      report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 2 >> $report
    }
  }
  default {
    error "ECO_STEP must be clock, holds, repair, insert, route or report"
  }
}
