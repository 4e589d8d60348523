# Input windows of the top's link ports, widened for flat timing, on the closure's result
#
# Sign-off counts the port budgets from the mean clock arrival of the registers that it
# sees, the top's own at the top. Flat, the partitions' registers count too, and their
# mean sits after the top's at SS and before it at FF, so that flat timing of T26 read
# the links' input paths 14.9 ps worse in setup at SS and 6.6 ps worse in hold at FF than
# sign-off did, on every one of them (runs/top_route.rst, Run T26). No shift of the
# capture clock serves both. A faster flavour does: a BUFx2 from R to SL gains about
# 10 ps at SS and loses about 3 at FF, and the hold that the swaps take comes back by
# SL-first hold chains, which cost the least setup for their hold.
#
# For each register on a path from WINDOW_PORTS, in func mode and one corner a session as
# sign-off times it:
#   ff     FF: the endpoint's hold slack, to ${eco_name}_windows_ff.txt
#   ss     SS: the endpoints' setup slack, to ${eco_name}_windows_ss.txt and the report
#   trim   SS, after a route: hold buffers out of window paths short of setup with hold
#          to spare at FF
#   balance  SS, after a route: swaps between setup at SS and hold at FF and SS
#   swaps  SS: R and L cells on its worst setup path go to SL, largest gain first, until
#          the endpoint keeps WINDOW_SETUP ps of setup at SS after the hold chain that
#          it will need for WINDOW_HOLD ps of hold at FF, each swap's hold cost taken as
#          ECO_SWAP_FF_RATIO of its gain. Endpoints left under WINDOW_HOLD join the hold
#          list, marked window, for flow/eco.tcl's insert step.
#   registers  FF, after the balance: endpoint registers of windows short of setup or
#          hold go to SL, where their hold at FF does not fall
#   outputs  FF with scan_en free, as flow/eco.tcl's holds step: the hold paths from
#          those registers under WINDOW_OUTPUT_HOLD become the hold list
# flow/windows.sh runs the steps, the insert, the route and the swaps after it.

# The procedures and settings of flow/eco.tcl, read as flow/eco_top.tcl reads them
set ::env(ECO_STEP) none
if {![catch {source flow/eco.tcl} message] || ![string match "ECO_STEP must be *" $message]} {
  error "flow/eco.tcl did not load as expected: $message"
}

set step $::env(WINDOW_STEP)
set ports [expr {[info exists ::env(WINDOW_PORTS)] ? $::env(WINDOW_PORTS) : "s_axis_in*_tdata* s_axis_in*_tvalid s_axis_in*_tlast"}]
set setup_target [expr {[info exists ::env(WINDOW_SETUP)] ? $::env(WINDOW_SETUP) : 18.0}]
set hold_target [expr {[info exists ::env(WINDOW_HOLD)] ? $::env(WINDOW_HOLD) : 9.0}]
set ff_ratio [expr {$swap_ff_ratio ne "" ? $swap_ff_ratio : 0.3}]
set ff_file $out/${eco_name}_windows_ff.txt
set ss_file $out/${eco_name}_windows_ss.txt
set register_file $out/${eco_name}_windows_registers.txt
# Hold at FF that the swapped registers' output paths get chains for (their setup at SS
# is over 600 ps on T31)
set output_hold [expr {[info exists ::env(WINDOW_OUTPUT_HOLD)] ? $::env(WINDOW_OUTPUT_HOLD) : 4.0}]
# After the route: FF hold that a balance swap must leave (flat timing reads 6.6 ps less),
# and hold at SS for every swap
set hold_keep [expr {[info exists ::env(WINDOW_HOLD_KEEP)] ? $::env(WINDOW_HOLD_KEEP) : 8.0}]
set ss_hold_margin [expr {[info exists ::env(WINDOW_SS_HOLD)] ? $::env(WINDOW_SS_HOLD) : 1.0}]
# Setup at SS that a cell made slower for hold at SS leaves
set ss_hold_setup_keep 2.0
# FF hold that a cell made slower gives, as a share of the setup that it takes at SS: a
# BUFx2 from SL to L gives 1.0 ps at FF for 3.7 ps at SS and from L to R 1.9 for 6.7 ps
# (flow/eco.tcl, flavour_delays), so 0.25
set slow_ratio [expr {[info exists ::env(WINDOW_SLOW_RATIO)] ? $::env(WINDOW_SLOW_RATIO) : 0.25}]

# One corner, the closure's extraction, and the func mode's constraints in sign-off's
# order (the parasitics before the SDC, whose budgets then count from the same register)
proc load_func_corner {corner} {
  read_db $::database
  read_corner_libraries [list $corner]
  set ::clock_tree_built 1
  source $::platform/setRC.tcl
  read_spef -corner $corner $::out/$::eco_name.spef
  read_sdc $::env(FUNC_SDC_FILE)
  read_sdc $::env(SDC_FILE)
}

# The worst path to each register that the window ports reach: {endpoint slack {cell ...}
# {input pin ...}}, cells and pins from the endpoint back, ports left out
proc window_ends {side} {
  set found {}
  set paths [find_timing_paths -from [get_ports $::ports] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $paths {
    set cells {}
    set inputs {}
    foreach pin [lrange [[$end path] pins] 1 end-1] {
      if {[$pin is_top_level_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [$pin instance]]
      } else {
        lappend inputs [get_full_name $pin]
      }
    }
    lappend found [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] $cells $inputs]
  }
  return $found
}

proc hold_at_ss {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

proc setup_at {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# The window endpoints' count and worst slack, and how many are under the target
proc report_window_ends {corner side ends target} {
  set under 0
  set worst 1e6
  foreach end $ends {
    set worst [expr {min($worst, [lindex $end 1])}]
    if {[lindex $end 1] < $target} {
      incr under
    }
  }
  append_line $::report [format "%s: %d window endpoints, %d under %.1f ps of %s, worst %.2f ps" \
    $corner [llength $ends] $under $target $side $worst]
}

# Slack by window endpoint, from the ff step's file (hold at FF) or the ss step's (setup)
proc read_window_slacks {{file ""}} {
  set found [dict create]
  set handle [open [expr {$file eq "" ? $::ff_file : $file}]]
  while {[gets $handle line] >= 0} {
    dict set found [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $found
}

# The SS delay of the hold chain that the insert step would give a hold miss (flow/eco.tcl,
# hold_chain, with the insert step's margin)
proc chain_cost {hold} {
  if {$hold >= $::hold_target} {
    return 0.0
  }
  set cost 0.0
  foreach master [hold_chain [expr {$::hold_target + $::insert_margin - $hold}]] {
    set cost [expr {$cost + [lindex [dict get $::flavour_delays $master] 1]}]
  }
  return $cost
}

switch $step {
  ff {
    load_func_corner ff
    set handle [open $ff_file w]
    set ends [window_ends min]
    foreach end $ends {
      puts $handle [lrange $end 0 1]
    }
    close $handle
    report_window_ends FF hold $ends $hold_target
  }
  ss {
    load_func_corner ss
    set handle [open $ss_file w]
    set ends [window_ends max]
    foreach end $ends {
      puts $handle [lrange $end 0 1]
    }
    close $handle
    report_window_ends SS setup $ends $setup_target
  }
  registers {
    # The endpoint register of a window short of setup at SS or of hold at FF goes to SL:
    # its setup time falls and its hold time does not rise. On six of T31's, from R to SL
    # setup at SS rose by 8 to 12 ps and hold at FF by 0.0 to 0.1 ps; from L to SL 2.7 to
    # 4.5 ps and 1.4 to 2.3 ps (from R to L hold fell by 1.0 to 1.4 ps, so L is skipped).
    # The faster launch takes 5 to 15 ps of hold at FF from the register's output paths,
    # which the outputs step lists for chains. A swap is kept where the endpoint's hold
    # at FF stays above the lesser of WINDOW_HOLD and its hold before, less 0.2 ps.
    load_func_corner ff
    set setup_at_ss [read_window_slacks $ss_file]
    set swapped {}
    foreach end [window_ends min] {
      lassign $end endpoint hold
      if {![dict exists $setup_at_ss $endpoint]} {
        error "window endpoint $endpoint has no setup slack at SS"
      }
      set setup [dict get $setup_at_ss $endpoint]
      if {$setup >= $setup_target && $hold >= $hold_target} {
        continue
      }
      set register [[get_pins $endpoint] instance]
      set master [get_property $register ref_name]
      set found [flavour $master]
      if {![llength $found] || [lindex $found 1] eq "SL"} {
        continue
      }
      set sl [lindex $found 0]SL
      if {![llength [get_lib_cells -quiet $sl]]} {
        continue
      }
      replace_cell $register [get_lib_cells $sl]
      set after [get_property [get_pins $endpoint] slack_min]
      if {![string is double -strict $after] || $after < min($hold, $hold_target) - 0.2} {
        replace_cell $register [get_lib_cells $master]
        append_line $report [format "register %s: %s kept, hold %.2f -> %.2f ps at FF as SL" $endpoint $master $hold $after]
        continue
      }
      lappend swapped [get_full_name $register]
      append_line $report [format "register %s: %s -> %s, setup %.2f ps at SS before, hold %.2f -> %.2f ps at FF" \
        $endpoint $master $sl $setup $hold $after]
    }
    set handle [open $register_file w]
    foreach name $swapped {
      puts $handle $name
    }
    close $handle
    append_line $report "FF: [llength $swapped] window endpoint registers to SL"
    write_db $database
  }
  outputs {
    # Hold paths at FF from the swapped registers, with scan_en free as the holds step
    # reads them, so that shift paths count: {endpoint slack {cell ...} {pin ...}} as
    # flow/eco.tcl's failing_ends writes them, for its insert step. They join the hold
    # list that the holds step wrote before the swaps (endpoints under ECO_HOLD_MARGIN),
    # an endpoint on both taking this step's path: T32 kept five endpoints between 0.27
    # and 1.00 ps of hold at FF (four of them scan inputs) where the repair step found no
    # cell to make slower.
    load_corner ff
    set earlier [dict create]
    if {[file exists $hold_list]} {
      set handle [open $hold_list]
      foreach line [split [string trim [read $handle]] "\n"] {
        if {$line ne ""} {
          dict set earlier [lindex $line 0] $line
        }
      }
      close $handle
    }
    set handle [open $register_file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set listed {}
    set ports 0
    if {[llength $names]} {
      set paths [find_timing_paths -from [get_cells $names] -path_delay min \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max $output_hold]
      foreach end $paths {
        if {[[[$end vertex] pin] is_top_level_port]} {
          incr ports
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
        set entry [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] $cells $inputs]
        lappend listed $entry
        append_line $report [format "output %s: hold %.2f ps at FF" {*}[lrange $entry 0 1]]
      }
    }
    if {$ports} {
      error "$ports hold paths from swapped registers end at a port, which the insert step cannot buffer"
    }
    foreach entry $listed {
      dict unset earlier [lindex $entry 0]
    }
    set handle [open $hold_list w]
    foreach entry [concat $listed [dict values $earlier]] {
      puts $handle $entry
    }
    close $handle
    append_line $report [format "FF: %d output paths of %d swapped registers under %.1f ps of hold and %d more endpoints from the holds step, listed for chains" \
      [llength $listed] [llength $names] $output_hold [dict size $earlier]]
  }
  swaps {
    load_func_corner ss
    set hold_at [read_window_slacks]
    # FF hold that earlier swaps took from cells that several endpoints share
    set cell_loss [dict create]
    set swapped 0
    set listed {}
    set short 0
    foreach end [lsort -real -index 1 [window_ends max]] {
      lassign $end endpoint setup cells inputs
      if {![dict exists $hold_at $endpoint]} {
        error "window endpoint $endpoint has no hold slack at FF"
      }
      set hold [dict get $hold_at $endpoint]
      foreach cell $cells {
        if {[dict exists $cell_loss $cell]} {
          set hold [expr {$hold - [dict get $cell_loss $cell]}]
        }
      }
      set before [list $setup $hold]
      # Swaps by gain at SS, each kept while the window still needs setup
      set candidates {}
      foreach cell $cells {
        set master [get_property [get_cells $cell] ref_name]
        if {[regexp {_ASAP7_75t_(R|L)$} $master]} {
          set sl [regsub {_(R|L)$} $master _SL]
          if {[llength [get_lib_cells -quiet $sl]]} {
            lappend candidates [list $cell $master $sl]
          }
        }
      }
      set gains {}
      foreach candidate $candidates {
        lassign $candidate cell master sl
        set was [setup_at $endpoint]
        replace_cell [get_cells $cell] [get_lib_cells $sl]
        lappend gains [list $cell $master $sl [expr {[setup_at $endpoint] - $was}]]
        replace_cell [get_cells $cell] [get_lib_cells $master]
      }
      set count 0
      foreach gain [lsort -real -decreasing -index 3 $gains] {
        set setup [setup_at $endpoint]
        if {$setup - [chain_cost $hold] >= $setup_target} {
          break
        }
        lassign $gain cell master sl
        replace_cell [get_cells $cell] [get_lib_cells $sl]
        set won [expr {[setup_at $endpoint] - $setup}]
        if {$won <= 0.05} {
          replace_cell [get_cells $cell] [get_lib_cells $master]
          continue
        }
        set loss [expr {$ff_ratio * $won}]
        set hold [expr {$hold - $loss}]
        dict set cell_loss $cell $loss
        incr count
        incr swapped
      }
      set setup [setup_at $endpoint]
      if {$setup - [chain_cost $hold] < $setup_target} {
        incr short
      }
      if {$hold < $hold_target} {
        lappend listed [list $endpoint $hold $cells $inputs window]
      }
      if {$count || $hold < $hold_target} {
        append_line $report [format "window %s: setup %.2f -> %.2f ps at SS, hold %.2f -> %.2f ps at FF (estimated), %d swaps, chain cost %.1f ps" \
          $endpoint [lindex $before 0] $setup [lindex $before 1] $hold $count [chain_cost $hold]]
      }
    }
    # The window entries are the hold list of flow/eco.tcl's insert step
    set handle [open $hold_list w]
    foreach entry $listed {
      puts $handle $entry
    }
    close $handle
    append_line $report [format "SS: %d window swaps to SL, %d endpoints listed for hold chains, %d short of %.1f ps of setup after their chain" \
      $swapped [llength $listed] $short $setup_target]
    write_db $database
  }
  trim {
    # After the route: hold buffers on window paths that are short of setup at SS and have
    # hold to spare at FF come out again, one at a time from the endpoint back, while the
    # estimated FF hold keeps WINDOW_HOLD_KEEP after the buffer's delay and TRIM_WIRE_FF ps
    # for the wire that the merged net may lose (T28: link 2's chains took up to 35 ps of
    # setup in the route, and left 25 ps of hold at FF). The merged nets are routed again.
    # The keep line is the balance's, which follows the route and makes cells slower on a
    # path under it while setup keeps WINDOW_SETUP; a trimmed path has gained 16 ps or
    # more at SS for that (T32: link 1's pin_data_q[14], 13.5 ps of setup at SS and 21.5
    # ps of hold at FF, was left by the WINDOW_HOLD line).
    load_func_corner ss
    set hold_at [read_window_slacks]
    set wire_ff [expr {[info exists ::env(TRIM_WIRE_FF)] ? $::env(TRIM_WIRE_FF) : 5.0}]
    set block [ord::get_db_block]
    # The buffers come out without the global router's incremental mode: on T32's
    # database remove_buffers stopped on GRT-0703 (no segment reaching a pin position)
    # in that mode, with the merged net's wires and guides taken out first or not. The
    # merged nets lose their wires and guides here, and the guides step gives them the
    # gcells around their pins (flow/eco_top.tcl), as chains are local.
    set touched {}
    set removed 0
    foreach end [lsort -real -index 1 [window_ends max]] {
      lassign $end endpoint setup cells
      if {$setup >= $setup_target} {
        continue
      }
      set hold [dict get $hold_at $endpoint]
      set before [list $setup $hold]
      set count 0
      foreach cell $cells {
        if {[setup_at $endpoint] >= $setup_target} {
          break
        }
        set inst [$block findInst $cell]
        if {$inst eq "NULL" || ![regexp {^(eco_)?hold} $cell]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $flavour_delays $master]} {
          continue
        }
        set cost [expr {[lindex [dict get $flavour_delays $master] 0] + $wire_ff}]
        if {$hold - $cost < $hold_keep} {
          continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
          }
        }
        set found [get_cells -quiet $cell]
        if {[llength $found] != 1} {
          error "hold buffer $cell not found for removal"
        }
        remove_buffers $found
        foreach name $nets {
          if {[$block findNet $name] ne "NULL"} {
            lappend touched $name
          }
        }
        set hold [expr {$hold - $cost}]
        incr count
        incr removed
      }
      if {$count} {
        append_line $report [format "trim %s: %d hold buffers out, setup %.2f -> %.2f ps at SS (before the route), hold %.2f -> %.2f ps at FF (estimated)" \
          $endpoint $count [lindex $before 0] [setup_at $endpoint] [lindex $before 1] $hold]
      }
    }
    append_line $report "SS: $removed hold buffers taken out of window paths"
    if {[llength $touched]} {
      foreach name [lsort -unique $touched] {
        # A later removal on the same chain can have taken the net out
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
      }
      write_db $database
      file delete $out/${eco_name}_reroute.txt
      close [open $out/${eco_name}_unrouted w]
    }
  }
  balance {
    # After the route, on its extraction: the new nets' wires took setup at SS and gave
    # hold at FF (T28: up to 35 ps on link 2's chains). Paths under WINDOW_SS_HOLD of hold
    # at SS, which the windows' swaps can leave there since the input pin registers are
    # clocked after the mean at SS, get a cell made slower; setup swaps to faster
    # flavours follow where the estimated FF hold keeps WINDOW_HOLD_KEEP, then the
    # endpoint register; and paths under WINDOW_HOLD_KEEP at FF get cells made slower
    # where setup keeps WINDOW_SETUP (T30: five endpoints with 4.2 to 6.5 ps of hold at FF
    # had 32 to 34 ps of setup). Swaps only: no wire changes.
    load_func_corner ss
    set hold_at [read_window_slacks]
    set output_hold_at [read_hold_slacks 0]
    set swapped 0
    set slowed 0
    foreach end [lsort -real -index 1 [window_ends max]] {
      lassign $end endpoint - cells
      set hold [dict get $hold_at $endpoint]
      set before [list [setup_at $endpoint] [hold_at_ss $endpoint] $hold]
      # SS hold: cells from the port on made slower, while setup keeps the margin
      foreach cell [lreverse $cells] {
        if {[hold_at_ss $endpoint] >= $ss_hold_margin} {
          break
        }
        set master [get_property [get_cells $cell] ref_name]
        set slower [neighbour_master $master -1]
        if {$slower eq ""} {
          continue
        }
        replace_cell [get_cells $cell] [get_lib_cells $slower]
        if {[setup_at $endpoint] < $ss_hold_setup_keep} {
          replace_cell [get_cells $cell] [get_lib_cells $master]
          continue
        }
        incr slowed
      }
      # Setup: faster flavours by gain, each kept where FF hold stays above the keep line
      while {[setup_at $endpoint] < $setup_target} {
        set best ""
        set best_gain 0.05
        foreach cell $cells {
          set master [get_property [get_cells $cell] ref_name]
          set faster [neighbour_master $master 1]
          if {$faster eq ""} {
            continue
          }
          set was [setup_at $endpoint]
          replace_cell [get_cells $cell] [get_lib_cells $faster]
          set gain [expr {[setup_at $endpoint] - $was}]
          if {$gain > $best_gain && $hold - $ff_ratio * $gain >= $hold_keep && [hold_at_ss $endpoint] >= $ss_hold_margin} {
            set best [list $cell $faster $gain]
            set best_gain $gain
          }
          replace_cell [get_cells $cell] [get_lib_cells $master]
        }
        if {$best eq ""} {
          break
        }
        lassign $best cell faster gain
        replace_cell [get_cells $cell] [get_lib_cells $faster]
        set hold [expr {$hold - $ff_ratio * $gain}]
        incr swapped
      }
      # FF hold: cells from the port on made slower where setup keeps the target, each
      # taken to give WINDOW_SLOW_RATIO of its SS cost in hold at FF
      set progress 1
      while {$hold < $hold_keep && $progress} {
        set progress 0
        foreach cell [lreverse $cells] {
          if {$hold >= $hold_keep} {
            break
          }
          set master [get_property [get_cells $cell] ref_name]
          set slower [neighbour_master $master -1]
          if {$slower eq ""} {
            continue
          }
          set was [setup_at $endpoint]
          replace_cell [get_cells $cell] [get_lib_cells $slower]
          set cost [expr {$was - [setup_at $endpoint]}]
          if {[setup_at $endpoint] < $setup_target || $cost <= 0.05} {
            replace_cell [get_cells $cell] [get_lib_cells $master]
            continue
          }
          set hold [expr {$hold + $slow_ratio * $cost}]
          set progress 1
          incr slowed
        }
      }
      # The endpoint register: its setup time falls, its hold time barely moves
      set register [[get_pins $endpoint] instance]
      while {[setup_at $endpoint] < $setup_target} {
        set master [get_property $register ref_name]
        set faster [neighbour_master $master 1]
        if {$faster eq ""} {
          break
        }
        set was [setup_at $endpoint]
        replace_cell $register [get_lib_cells $faster]
        if {[setup_at $endpoint] <= $was + 0.05 || [hold_at_ss $endpoint] < $ss_hold_margin || ![register_swap_allowed $register $output_hold_at]} {
          replace_cell $register [get_lib_cells $master]
          break
        }
        incr swapped
      }
      set after [list [setup_at $endpoint] [hold_at_ss $endpoint] $hold]
      if {$after ne $before} {
        append_line $report [format "balance %s: setup %.2f -> %.2f ps at SS, hold %.2f -> %.2f ps at SS and %.2f -> %.2f ps at FF (estimated)" \
          $endpoint [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
      }
    }
    append_line $report [format "SS: %d balance swaps to faster flavours, %d to slower ones for hold at SS and FF" $swapped $slowed]
    write_db $database
  }
  default {
    error "unknown WINDOW_STEP $step"
  }
}
