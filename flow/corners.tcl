# SS and FF corners for the stages after placement, and their timing reports

# Standard cells at each corner; the SRAMs have a single view, which serves all
proc read_corner_libraries {{corners {ss ff}}} {
  define_corners {*}$corners
  source $::platform/liberty_suppressions.tcl
  foreach lib $::liberty_files {
    set single [expr {[string first _SS_ [file tail $lib]] < 0}]
    set partition [expr {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne "" && $lib in $::env(EXTRA_LIBS)}]
    foreach corner $corners {
      if {$partition} {
        read_liberty -corner $corner [partition_view $lib $corner]
      } elseif {$single} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
      }
    }
  }
}

# At the top, a partition's routed view of each corner stands in for its placed view
proc partition_view {lib corner} {
  set base [file rootname [file tail $lib]]
  set names [dict get {ss {slow ss} tt {typical tt} ff {fast ff}} $corner]
  foreach name $names {
    set view [file join $::env(PARTITION_VIEWS) ${base}_$name.lib]
    if {[file exists $view]} {
      return $view
    }
  }
  error "no $corner view of $base in $::env(PARTITION_VIEWS)"
}

proc append_line {report text} {
  set handle [open $report a]
  puts $handle $text
  close $handle
}

proc slack_line {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [format "%-4s %-6s worst %8.1f ps  total %10.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}

# Setup and hold at each corner in func (scan_en 0), then hold with scan_en free
proc report_corner_timing {report title} {
  append_line $report "== $title"
  read_sdc $::env(FUNC_SDC_FILE)
  append_line $report "func mode"
  foreach corner {ss ff} {
    foreach side {max min} {
      append_line $report [slack_line $corner $side]
    }
  }
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes ss \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff \
    -fields {slew cap fanout} -digits 1 >> $report

  unset_case_analysis [get_ports scan_en]
  append_line $report "scan_en free (shift paths included)"
  foreach corner {ss ff} {
    append_line $report [slack_line $corner min]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
}

# Clock nets from the port through buffers and clock gates
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm clk_core] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc report_clock_tree {report} {
  append_line $report "\n== Clock tree"
  set buffers 0
  set worst 0.0
  set worst_pin ""
  foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
      set name [$iterm getName]
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  append_line $report "clock buffers: $buffers"
  append_line $report [format "worst clock-network slew (SS): %.1f ps at %s" $worst $worst_pin]
  # Register latency spread, SRAM clock pins left out
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {ss ff} {
    set values {}
    dict for {pin corners} [dict get $latencies clk_core] {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append_line $report [format "register insertion delay %s: mean %.1f, min %.1f, max %.1f ps (%d registers)" \
      $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_skew -hold -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
  }
}
