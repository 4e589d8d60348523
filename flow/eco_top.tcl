# The top's own ECO steps, run by flow/eco_top.sh between the steps of flow/eco.tcl
#
# ECO_TOP_STEP:
#   slew      SS: repair_design on the extracted parasitics of the routed top, which the
#             route stage repairs only with global-route estimates (T12: 95 pins over the
#             320 ps data slew limit, worst 403 ps), new and changed cells legalized alone
#             and their nets left for the incremental route
#   holds_ss  SS: the hold endpoints that fail at SS (T12: 37 input pin registers of the
#             links, whose clock arrives up to 35 ps after the mean at SS and 7 ps at FF)
#             join the FF list of flow/eco.tcl's holds step, so that its insert step
#             buffers them too
#
# The procedures and settings of flow/eco.tcl are read by sourcing it with a step name
# that it does not run; it then stops with its own message, which is checked here.

set ::env(ECO_STEP) none
if {![catch {source flow/eco.tcl} message] || ![string match "ECO_STEP must be *" $message]} {
  error "flow/eco.tcl did not load as expected: $message"
}

set top_step $::env(ECO_TOP_STEP)
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
# A BUFx2 hold stage is about 2.2 times slower at SS than at FF, so an SS miss counts at
# half its size on the FF scale that the insert step sizes its chains by
set ss_to_ff 0.5

switch $top_step {
  slew {
    load_corner ss
    read_sdc $::env(FUNC_SDC_FILE)
    # The ECO's sessions only swap flavours and leave the cell list open. Without it the
    # repair strung HB1xp67 delay cells along channel 3's distribution wires (T13, 531 ps
    # of slew and -493 ps of setup after the route).
    set_dont_use $dont_use_cells
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set violations_before [sta::max_slew_violation_count]
    start_incremental_route
    repair_design -slew_margin $slew_margin
    # Only new and resized cells move in legalization
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
      }
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
    append_line $report [format "SS: repair_design at a %s%% slew margin on extracted parasitics: %d slew violations before, %d cells new or changed, %d nets to reroute" \
      $slew_margin $violations_before $changed [dict size $touched]]
    if {[dict size $touched]} {
      prepare_route [dict values $touched]
    } else {
      global_route -end_incremental
    }
  }
  holds_ss {
    # Hold with scan_en free, as in the FF list
    load_corner ss
    set ends [failing_ends min $hold_margin]
    set merged [dict create]
    set handle [open $hold_list]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {$line ne ""} {
        dict set merged [lindex $line 0] $line
      }
    }
    close $handle
    set added 0
    foreach end $ends {
      lassign $end endpoint slack cells
      set scaled [expr {$slack * $ss_to_ff}]
      if {![dict exists $merged $endpoint]} {
        dict set merged $endpoint [list $endpoint $scaled $cells]
        incr added
      } elseif {$scaled < [lindex [dict get $merged $endpoint] 1]} {
        dict set merged $endpoint [list $endpoint $scaled $cells]
      }
      append_line $report [format "  SS %-47s %8.2f ps" $endpoint $slack]
    }
    append_line $report "SS: [llength $ends] endpoints with hold slack under $hold_margin ps, $added not on the FF list"
    set handle [open $hold_list w]
    foreach line [dict values $merged] {
      puts $handle $line
    }
    close $handle
  }
  default {
    error "ECO_TOP_STEP must be slew or holds_ss"
  }
}
