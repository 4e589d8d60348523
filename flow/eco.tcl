# Timing ECO on the routed database by threshold-voltage swaps, one corner a session
#
# Sign-off times each corner in a session of its own, and at_mean_arrival picks the port
# budgets' reference register for the corners that are loaded. With SS and FF in one
# session the flow's reference register differs from sign-off's, which moved port slacks
# by several ps (hold at FF read -7.3 ps in such a session where sign-off read -0.3).
# Each step here therefore loads one corner, reads the routing's extracted parasitics and
# the level's constraints, as sign-off does.
#
# A swap between the R, L and SL flavours of a cell keeps its footprint, pins and wires,
# so the routing and its parasitics stay valid and no net is rerouted. (Buffer insertion
# needs an incremental detailed route, which on the routed partition stopped with
# DRT-1231 on untouched pins; see the partition's routing record.)
#
# ECO_STEP:
#   holds   FF: the failing hold endpoints with the cells of each one's worst path, and
#           the hold slack at every cell's output
#   repair  SS: faster flavours on failing setup paths where hold allows, then slower
#           flavours on the hold list's paths where setup allows
#   report  ECO_CORNER: slack and the worst paths, for the stage report
# flow/eco.sh runs the steps in order.

source flow/common.tcl
source flow/corners.tcl

set step $::env(ECO_STEP)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 1.0}]
# A cell made slower for hold keeps this much setup slack at SS
set hold_swap_setup_margin [expr {[info exists ::env(ECO_HOLD_SWAP_SETUP_MARGIN)] ? $::env(ECO_HOLD_SWAP_SETUP_MARGIN) : 15.0}]
set database $out/6_eco.odb
set hold_list $out/6_eco_holds.txt
set hold_slacks $out/6_eco_hold_slacks.txt
# A cell made faster for setup keeps this much hold slack at FF
set hold_swap_margin [expr {[info exists ::env(ECO_SETUP_SWAP_HOLD_MARGIN)] ? $::env(ECO_SETUP_SWAP_HOLD_MARGIN) : 10.0}]
set report $reports/6_eco.rpt

proc load_corner {corner} {
  read_db $::database
  read_corner_libraries [list $corner]
  set ::clock_tree_built 1
  # Extracted parasitics only: a swap changes no wire. (Estimates taken first make every
  # swap call the global router's callback, which crashed on this database.)
  source $::platform/setRC.tcl
  read_spef -corner $corner $::out/6_route.spef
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
# back, the launching register left out: {endpoint slack_ps {cell ...}}
# The clock network is left alone: a path from a hardened block lists the block's clock
# buffers among its cells, and a swap there moves the block's every register.
proc failing_ends {side margin} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]
  set found {}
  foreach end $ends {
    # A port has no cell of its own to swap before it, and get_pins does not find it
    if {[[[$end vertex] pin] is_top_level_port]} {
      continue
    }
    set cells {}
    foreach pin [lrange [[$end path] pins] 1 end-1] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    lappend found [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] $cells]
  }
  return $found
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

switch $step {
  holds {
    # Hold with scan_en free covers the functional and the shift mode's checks
    load_corner ff
    set ends [failing_ends min $hold_margin]
    set handle [open $hold_list w]
    foreach end $ends {
      puts $handle $end
    }
    close $handle
    append_line $report "FF: [llength $ends] endpoints with hold slack under $hold_margin ps"
    foreach end $ends {
      append_line $report [format "  %-50s %8.2f ps  %s" {*}$end]
    }
    # Hold slack at each cell's output, which a setup swap at SS must leave in place
    set handle [open $hold_slacks w]
    foreach pin [get_pins -filter "direction == output" */*] {
      set slack [get_property $pin slack_min]
      if {$slack ne ""} {
        puts $handle "[get_full_name [$pin instance]] $slack"
      }
    }
    close $handle
  }
  repair {
    load_corner ss
    read_sdc $::env(FUNC_SDC_FILE)
    set hold_at [dict create]
    set handle [open $hold_slacks]
    while {[gets $handle line] >= 0} {
      lassign $line name slack
      if {![dict exists $hold_at $name] || $slack < [dict get $hold_at $name]} {
        dict set hold_at $name $slack
      }
    }
    close $handle

    # Setup: along each failing endpoint's worst path, the first cell whose faster flavour
    # improves the endpoint and whose output keeps the hold margin at FF; until no endpoint
    # fails or no swap helps. (repair_timing -sequence vt_swap crashed in the global
    # router's callback on this database.)
    set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set swaps 0
    for {set pass 0} {$pass < 20} {incr pass} {
      set ends [failing_ends max $setup_margin]
      set progress 0
      foreach end $ends {
        lassign $end endpoint slack cells
        foreach name $cells {
          set faster [neighbour_master [get_property [get_cells $name] ref_name] 1]
          if {$faster eq "" || ![dict exists $hold_at $name] || [dict get $hold_at $name] < $hold_swap_margin} {
            continue
          }
          set inst [get_cells $name]
          set old [get_property $inst ref_name]
          replace_cell $inst [get_lib_cells $faster]
          set now [get_property [get_pins $endpoint] slack_max]
          if {$now > $slack + 0.05} {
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
    append_line $report [format "SS: %d setup swaps, worst setup %.2f -> %.2f ps" $swaps $before $after]

    # Hold: for each endpoint of the FF list, the first cell from its end that can be made
    # slower and keep its setup margin at SS
    set handle [open $hold_list]
    set ends [split [string trim [read $handle]] "\n"]
    close $handle
    foreach end $ends {
      if {$end eq ""} {
        continue
      }
      lassign $end endpoint slack cells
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
    error "ECO_STEP must be holds, repair or report"
  }
}
