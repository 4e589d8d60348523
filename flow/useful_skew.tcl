# Useful skew, sourced after the partition's tree (cts.tcl) and by eco.tcl, with the func SDC
# and SS and FF loaded
#
# A register that launches many failing paths takes its clock from an earlier net of the
# ungated tree. The shift is bounded by the setup slack of the paths that end at the
# register and by the FF hold slack of the paths that start at it, so that no hold
# buffer is needed afterwards.

proc skew_arrival_ps {pin_name corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

proc skew_worst_slack_ps {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

set skew_block [ord::get_db_block]
set skew_dbu [$skew_block getDbUnitsPerMicron]
set skew_margin 5.0
set skew_min_paths 4
set skew_max_registers 8

# Launching registers of the failing endpoints, most paths first
set launches [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0] {
  set instance [[get_property $path_end startpoint] instance]
  if {$instance eq "NULL" || [sta::sta_to_db_inst $instance] eq "NULL"} {
    continue
  }
  set clock_iterm [[sta::sta_to_db_inst $instance] findITerm CLK]
  if {$clock_iterm ne "NULL"} {
    dict incr launches [$clock_iterm getName]
  }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $launches]

# Taps: every net of the ungated tree below the port, with its driver's arrival and place
set taps {}
set queue [list [[$skew_block findBTerm clk_core] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend queue $output
    if {[string match sram_clock_* [$output getName]]} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend taps [list $output $x $y [skew_arrival_ps [[$inst findITerm Y] getName] ss]]
  }
}

set tap_names {}
foreach tap $taps {
  lappend tap_names [[lindex $tap 0] getName]
}

set moved 0
set skew_nets {}
foreach {clock_pin count} $ranked {
  if {$count < $skew_min_paths || $moved >= $skew_max_registers} {
    break
  }
  set register [string range $clock_pin 0 end-4]
  set iterm [$skew_block findITerm $clock_pin]

  # A register behind a clock gate stays there, since its gate is its enable
  if {[[$iterm getNet] getName] ni $tap_names} {
    continue
  }
  set now [skew_arrival_ps $clock_pin ss]
  set need [expr {$skew_margin - [skew_worst_slack_ps -path_delay max -scenes ss -from [get_pins $clock_pin]]}]
  set room_setup [expr {[skew_worst_slack_ps -path_delay max -scenes ss -to [get_cells $register]] - $skew_margin}]
  set room_hold [expr {[skew_worst_slack_ps -path_delay min -scenes ff -from [get_pins $clock_pin]] - 2.0}]
  set shift [expr {min($need, $room_setup, $room_hold / 0.6)}]
  if {$shift < 5.0} {
    puts [format "useful skew: %s left, %d failing paths, room %.1f ps setup and %.1f ps hold" \
      $register $count $room_setup $room_hold]
    continue
  }

  # The nearest tap at the target arrival, with about 0.3 ps for every um of new wire
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [expr {$now - $shift}]
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($skew_dbu)}]
    set late [expr {$arrival + 0.3 * $distance}]
    if {$late > $now - 5.0} {
      continue
    }
    set cost [expr {abs($late - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $late $distance]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best cost net late distance
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend skew_nets $old_net $net
  incr moved
  puts [format "useful skew: %s from %s to %s, %d failing paths, clock %.1f ps now, about %.1f ps after (%.0f um of wire)" \
    $register [$old_net getName] [$net getName] $count $now $late $distance]
}
puts "useful skew: $moved registers moved"
