# The top's own ECO steps, run by flow/eco_top.sh between the steps of flow/eco.tcl; the
# guides and wires steps also serve the partition's ECO (flow/eco.sh)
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
#   guides    nets with two or more pins, no wire and no route guide get guides on M1
#             and M2 over the gcells of their pins, as the global router gives a net
#             that stays inside its gcells, so that the detailed router routes them; a net
#             still without a guide stops the ECO. After the insert step's
#             remove_buffers (chains cut back for setup), the incremental global route
#             left 12 hold buffers' output nets without a guide, and they stayed open in
#             the final database (T13); another incremental global route with a load pin
#             reconnected gave them none either
#   closure_edits  a later round on the routed result (flow/closure_top.sh): input pin
#             registers off their taps go back to the nearest tap, and the nets of the
#             previous route's router markers lose their wires, with a keep-out round
#             each marker against a hardened block's shapes
#   keepouts_off  after the route: those keep-outs are taken out again
#   wires     after the route: no net with two or more pins is left without a wire
#
# The procedures and settings of flow/eco.tcl are read by sourcing it with a step name
# that it does not run; it then stops with its own message, which is checked here.

set ::env(ECO_STEP) none
if {![catch {source flow/eco.tcl} message] || ![string match "ECO_STEP must be *" $message]} {
  error "flow/eco.tcl did not load as expected: $message"
}

set top_step $::env(ECO_TOP_STEP)
# At a 10% margin (T14) the routed slew still reached 346 ps at SS, 8% over the 320 ps limit,
# on scan enable nets that a BUFx4 drives 90 um to 17 loads: the route and the hold
# buffers after this step lengthen such nets. The margin is therefore 25%.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 25}]
# A BUFx2 hold stage is about 2.2 times slower at SS than at FF, so an SS miss counts at
# half its size on the FF scale that the insert step sizes its chains by
set ss_to_ff 0.5

# Signal and clock nets that join two or more pins but have neither a wire nor a guide
proc nets_without_guides {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend found $net
    }
  }
  return $found
}

# The gcell line at or below a coordinate, and the one above it
proc gcell_below {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set found $line
    }
  }
  return $found
}
proc gcell_above {lines value limit} {
  foreach line $lines {
    if {$line > $value} {
      return $line
    }
  }
  return $limit
}

switch $top_step {
  slew {
    # With scan_en free: under the functional mode's case analysis the repair left the
    # scan enable nets alone, and sign-off's functional run still judges their slew (T16:
    # 8 scan enable pins of channel 3's distribution registers at 387 ps)
    load_corner ss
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

    # Load pins that repair_design leaves over the limit get a repeater halfway along their
    # net (ECO_SLEW_REPEATERS=1). On T17 it left place7292/A at 340.8 ps, a BUFx12f that a
    # BUFx4f drives over 104 um, and changed nothing.
    if {[info exists ::env(ECO_SLEW_REPEATERS)] && $::env(ECO_SLEW_REPEATERS)} {
      sta::redirect_string_begin
      report_check_types -max_slew -violators -digits 2
      set text [sta::redirect_string_end]
      set repeaters 0
      foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
          continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          append_line $report "slew $name: $slew ps, not a signal load pin, left"
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          append_line $report "slew $name: $slew ps, no driver, left"
          continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found load_x load_y
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
        insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx4f_ASAP7_75t_L -location $location \
          -buffer_name eco_slew_$repeaters -net_name eco_slew_${repeaters}_net
        append_line $report [format "slew %s: %s ps over %s ps, repeater eco_slew_%d at (%.1f, %.1f) um" \
          $name $slew $limit $repeaters {*}$location]
        incr repeaters
      }
      append_line $report "SS: $repeaters slew repeaters"
    }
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
      lassign $end endpoint slack cells inputs
      set scaled [expr {$slack * $ss_to_ff}]
      if {![dict exists $merged $endpoint]} {
        dict set merged $endpoint [list $endpoint $scaled $cells $inputs]
        incr added
      } elseif {$scaled < [lindex [dict get $merged $endpoint] 1]} {
        dict set merged $endpoint [list $endpoint $scaled $cells $inputs]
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
  guides {
    read_db $database
    set block [ord::get_db_block]
    set missing [nets_without_guides $block]
    append_line $report "guides: [llength $missing] nets without wire or guide[expr {[llength $missing] ? " ([join [lmap net $missing {$net getName}] {, }])" : ""}]"
    if {[llength $missing]} {
      # Each such net gets the guides that the global router gives a net inside its
      # gcells: the gcells around its pins on M1 and M2
      set tech [[ord::get_db] getTech]
      set m1 [$tech findLayer M1]
      set m2 [$tech findLayer M2]
      set grid [$block getGCellGrid]
      set grid_x [$grid getGridX]
      set grid_y [$grid getGridY]
      foreach net $missing {
        set x0 {}
        foreach iterm [$net getITerms] {
          set box [$iterm getBBox]
          if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
          }
        }
        set box [odb::new_Rect [gcell_below $grid_x $x0] [gcell_below $grid_y $y0] \
          [gcell_above $grid_x $x1 [[$block getDieArea] xMax]] [gcell_above $grid_y $y1 [[$block getDieArea] yMax]]]
        odb::dbGuide_create $net $m1 $m2 $box 0
        odb::dbGuide_create $net $m2 $m1 $box 0
      }
      set left [nets_without_guides $block]
      if {[llength $left]} {
        error "[llength $left] nets still without a route guide: [join [lmap net $left {$net getName}] {, }]"
      }
      append_line $report "guides: every net has a wire or a guide"
      write_db $database
      close [open $out/${eco_name}_unrouted w]
    }
  }
  closure_edits {
    # A later round on a routed result (flow/closure_top.sh): the ungated input pin
    # registers of clk_core that are on no input tap go back to the nearest one, and the
    # nets of the previous route's router markers lose their wires, so that both are
    # routed again
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    start_incremental_route
    set touched [dict create]
    set taps {}
    foreach net [$block getNets] {
      if {[input_tap_net $net]} {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        lappend taps [list $net $x $y]
      }
    }
    set moves 0
    foreach inst [port_registers {s_axis_in* m_axis_out_tready}] {
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      if {$old_net eq "NULL" || [$old_net getSigType] ne "CLOCK" || [input_tap_net $old_net]
          || [clock_domain $old_net] ne "root"} {
        continue
      }
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      set best ""
      foreach tap $taps {
        lassign $tap net x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      if {$best eq "" || [lindex $best 0] > 60} {
        append_line $report [format "tap %s: on %s, no input tap within 60 um" [$inst getName] [$old_net getName]]
        continue
      }
      lassign $best distance new_net
      $clock_pin disconnect
      $clock_pin connect $new_net
      dict set touched [$old_net getName] $old_net
      dict set touched [$new_net getName] $new_net
      incr moves
      append_line $report [format "tap %s: from %s to %s (%.1f um)" [$inst getName] [$old_net getName] [$new_net getName] $distance]
    }
    append_line $report "closure: $moves input pin registers moved back to input taps"
    file delete $out/${eco_name}_taps_moved
    if {$moves} {
      close [open $out/${eco_name}_taps_moved w]
    }

    # Router markers of the previous route: the nets named in their sources
    set previous [expr {[info exists ::env(ECO_PREVIOUS)] ? $::env(ECO_PREVIOUS) : "6_eco"}]
    set markers $reports/${previous}_drc.rpt
    if {![file exists $markers]} {
      error "no router marker report $markers"
    }
    set handle [open $markers]
    set marker_text [read $handle]
    close $handle
    set marker_nets [lsort -unique [regexp -all -inline {net:\S+} $marker_text]]
    set rerouted {}
    foreach source $marker_nets {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "router marker net [string range $source 4 end] not found as a signal or clock net"
      }
      dict set touched [$net getName] $net
      lappend rerouted [$net getName]
    }
    append_line $report "closure: [llength $rerouted] nets of the previous route's markers to route again[expr {[llength $rerouted] ? " ([join $rerouted {, }])" : ""}]"
    # A marker against a hardened block's own shapes gets a keep-out on its layer, 1 um
    # round it, for the route; keepouts_off takes them out again. Routed again without
    # one, T16's M6 short against partition u_channel2 came back at the same place.
    set keepouts {}
    foreach {- srcs x0 y0 x1 y1 layer_name} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker_text] {
      set blocked 0
      foreach {- name} [regexp -all -inline {inst:(\S+)} $srcs] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        continue
      }
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "router marker on unknown layer $layer_name"
      }
      set box [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {expr {int(round($value * $dbu))}}]
      odb::dbObstruction_create $block $layer {*}$box
      lappend keepouts [list $layer_name {*}$box]
    }
    set handle [open $out/${eco_name}_keepouts.txt w]
    foreach keepout $keepouts {
      puts $handle $keepout
    }
    close $handle
    append_line $report "closure: [llength $keepouts] route keep-outs at markers against hardened blocks[expr {[llength $keepouts] ? " ([join $keepouts {; }])" : ""}]"
    if {[dict size $touched]} {
      prepare_route [dict values $touched]
    } else {
      global_route -end_incremental
    }
  }
  keepouts_off {
    # The keep-outs of closure_edits, after the route
    read_db $database
    set block [ord::get_db_block]
    set listed {}
    if {[file exists $out/${eco_name}_keepouts.txt]} {
      set handle [open $out/${eco_name}_keepouts.txt]
      set listed [split [string trim [read $handle]] "\n"]
      close $handle
    }
    set removed 0
    foreach keepout $listed {
      if {$keepout eq ""} {
        continue
      }
      lassign $keepout layer_name x0 y0 x1 y1
      set found 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x0 && [$box yMin] == $y0
            && [$box xMax] == $x1 && [$box yMax] == $y1} {
          odb::dbObstruction_destroy $obstruction
          set found 1
          incr removed
          break
        }
      }
      if {!$found} {
        error "route keep-out $keepout not found in the database"
      }
    }
    append_line $report "keep-outs: $removed removed after the route"
    file delete $out/${eco_name}_keepouts.txt
    write_db $database
  }
  wires {
    read_db $database
    set block [ord::get_db_block]
    set open {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
      }
    }
    append_line $report "wires: [llength $open] nets with two or more pins and no wire"
    if {[llength $open]} {
      error "[llength $open] nets without a wire after the route: [join $open {, }]"
    }
  }
  default {
    error "ECO_TOP_STEP must be slew, holds_ss, guides, closure_edits, keepouts_off or wires"
  }
}
