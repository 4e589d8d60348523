# Slew at every pin of the clock network, for each corner and mode, against 85 ps
#
# Run: DATABASE=build/hank_channel/final.odb openroad -no_init -no_splash -threads 4 -exit scripts/clock_slew.tcl
# SPEF_SS and SPEF_FF give extracted parasitics, which a routed database needs. Before routing
# they are estimated from placement. PARTITION_VIEWS names the folder of the partition's Liberty.

set limit_ps 85.0
# Input ports that drive nothing get no SPEF net
set max_unannotated 20
set root [file dirname [file dirname [file normalize [info script]]]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

proc fail {message} {
  puts "error: $message"
  puts "FAIL"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  fail "set DATABASE to an existing database"
}
set database [file normalize $::env(DATABASE)]

# Modes from the sign-off configuration
proc read_modes {config} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  set modes {}
  foreach block [lrange [split [string map {"\[\[mode\]\]" "\x01"} $text] "\x01"] 1 end] {
    set end [string first "\n\[" $block]
    if {$end >= 0} {
      set block [string range $block 0 $end]
    }
    if {![regexp {name\s*=\s*"([^"]+)"} $block -> name] ||
        ![regexp {sdc\s*=\s*\[([^\]]*)\]} $block -> files]} {
      fail "cannot read a mode in $config"
    }
    dict set modes $name [regexp -all -inline {[^",\s]+} $files]
  }
  if {[dict size $modes] == 0} {
    fail "no modes in $config"
  }
  return $modes
}

read_db $database
set block [ord::get_db_block]
set level [$block getName]
set config $root/signoff/$level.toml
if {![file isfile $config]} {
  fail "no sign-off configuration $config"
}
set modes [read_modes $config]

# One corner and mode a session, so that nothing of the other corner is loaded
if {![info exists ::env(CLOCK_SLEW_CORNER)]} {
  set failures 0
  foreach corner {SS FF} {
    foreach mode [dict keys $modes] {
      set ::env(CLOCK_SLEW_CORNER) $corner
      set ::env(CLOCK_SLEW_MODE) $mode
      if {[catch {exec timeout 1800 openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]} {
        set failures 1
      }
      set worst ""
      foreach line [split $output \n] {
        if {[regexp {^(FIGURE|WORST|OVER|NOTE|error:|Error)} $line]} {
          puts $line
        }
        if {[regexp {^WORST} $line]} {
          set worst $line
        }
      }
      if {$worst eq "" || ![regexp {^PASS$} [lindex [split [string trim $output] \n] end]]} {
        set failures 1
        if {$worst eq ""} {
          puts "error: $corner $mode: no result ([lindex [split [string trim $output] \n] end])"
        }
      }
    }
  }
  puts [expr {$failures ? "FAIL" : "PASS"}]
  exit $failures
}

# Session of one corner and mode
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
if {![dict exists $modes $mode]} {
  fail "mode $mode is not in $config"
}

# Libraries of the corner, and the SRAMs' single view
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    if {![file isfile $lib_dir/$file]} {
      fail "Liberty file $lib_dir/$file is missing"
    }
    read_liberty $lib_dir/$file
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  if {[dict exists $masters $macro]} {
    read_liberty $lib_dir/$macro.lib
  }
}
# The partition's view of the corner, or else its placed view, which serves both corners
if {[dict exists $masters hank_channel]} {
  set views $root/build/hank_channel/abstract
  # make exports PARTITION_VIEWS empty at the partition's level, which make signoff runs at
  if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    set views $::env(PARTITION_VIEWS)
  }
  set names [dict get {SS {slow ss} FF {fast ff}} $corner]
  set view ""
  foreach name $names {
    if {[file isfile $views/hank_channel_$name.lib]} {
      set view $views/hank_channel_$name.lib
      break
    }
  }
  if {$view eq ""} {
    set view $views/hank_channel.lib
    if {![file isfile $view]} {
      fail "no partition view in $views"
    }
    puts "NOTE $corner $mode: the partition's clock pin load is from $view"
  }
  read_liberty $view
}

# Constraints of the mode, with the tree propagated
set ::clock_tree_built 1
foreach sdc [dict get $modes $mode] {
  read_sdc $root/$sdc
}
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(SPEF_$corner)]} {
  set spef $::env(SPEF_$corner)
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "SPEF_$corner names no SPEF file ($spef)"
  }
  read_spef $spef
  set parasitics "extracted"

  # A SPEF of another stage leaves renamed or new nets without wires
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report after reading $spef"
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    incr unannotated $partial
  }
  puts "FIGURE clock_slew_[string tolower ${corner}_$mode]_unannotated_drivers $unannotated"
  if {$unannotated > $max_unannotated} {
    fail "$unannotated drivers without parasitics from $spef (at most $max_unannotated)"
  }
} else {
  # Placement estimates stand in only before routing
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      fail "[$net getName] is routed: give the extracted parasitics in SPEF_SS and SPEF_FF"
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Clock network, traced from the clock ports through buffers, inverters, gates and muxes
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
if {![llength $sources]} {
  fail "no clock sources in mode $mode"
}
set pins {}
set tree_cells 0
set pending {}
foreach source [lsort -unique $sources] {
  set bterm [$block findBTerm $source]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $source has no net"
  }
  lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [$master getName]
    if {[$master isBlock]} {
      lappend pins "[$inst getName]/$pin"
      continue
    }
    if {[string match {*DFF*} $name] || [string match {SDF*} $name] || [string match {DHL*} $name] || [string match {DLL*} $name]} {
      if {$pin eq "CLK"} {
        lappend pins "[$inst getName]/$pin"
      }
      continue
    }
    if {[string match {ICG*} $name] && $pin ne "CLK"} {
      continue
    }
    lappend pins "[$inst getName]/$pin"
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      incr tree_cells
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getMTerm] getName] ne "IQ"} {
        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pending [$output getNet]
      }
    }
  }
}

# Slew at each pin
set worst_slew -1.0
set worst_pin ""
set over 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "pin $name is not known to timing"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    fail "no slew at $name"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $limit_ps} {
    incr over
    if {$over <= 5} {
      puts [format "OVER %s %s %.1f ps %s" $corner $mode $slew $name]
    }
  }
}
set key [string tolower "${corner}_$mode"]
puts [format "WORST %s %s %.1f ps at %s (%d pins, parasitics %s)" $corner $mode $worst_slew $worst_pin [llength $pins] $parasitics]
puts [format "FIGURE clock_slew_%s_ps %.1f" $key $worst_slew]
puts "FIGURE clock_slew_${key}_pins_over $over"

set failures {}
if {$tree_cells == 0} {
  lappend failures "no clock buffers on the clock network: the database has no clock tree"
}
if {$over} {
  lappend failures "$over clock pins over $limit_ps ps"
}
foreach failure $failures {
  puts "error: $corner $mode: $failure"
}
puts [expr {[llength $failures] ? "FAIL" : "PASS"}]
exit [llength $failures]
