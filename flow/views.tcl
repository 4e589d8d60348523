# Hand-off views of a routed level: LEF, GDS, netlist, SPEF, an SDC a mode and the Liberty of one corner

source flow/common.tcl
source flow/corners.tcl

set views $out/abstract
file mkdir $views
set spef $views/$level.spef

# Hand-off SDC of one mode, in a session that the SS session starts for it
# read_sdc adds to what an earlier read has set, so each mode gets a fresh session. It
# reads the parasitics first and then the mode's files in sign-off's order, with all three
# corners loaded, so that at_mean_arrival picks one reference register for every corner.
if {[info exists ::env(VIEW_MODE)]} {
  read_db $out/final.odb
  read_corner_libraries {ss tt ff}
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  foreach sdc $::env(VIEW_MODE_SDC) {
    read_sdc $sdc
  }
  set mode_sdc $views/${level}_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $mode_sdc

  # Each corner's library holds a copy of the same SRAM cells, so their derates come out
  # once a corner. The partition's derates name the view of one corner each
  # (hank_channel_slow/hank_channel), which a session of another corner has not loaded,
  # so lib-cell lookups are quiet.
  set handle [open $mode_sdc]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set handle [open $mode_sdc w]
  puts $handle "# $level, $::env(VIEW_MODE) mode, resolved by flow/views.tcl from [join $::env(VIEW_MODE_SDC) {, }]"
  set derates {}
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      if {$line in $derates} {
        continue
      }
      lappend derates $line
    }
    puts $handle [string map {"\[get_lib_cells \{" "\[get_lib_cells -quiet \{"} $line]
  }
  close $handle
  exit
}

# One corner a session. With several loaded, the fast view would get the slow clock-to-output
# and hide hold misses at the level above.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set corner_names {ss slow tt typical ff fast}
if {![dict exists $corner_names $corner]} {
  error "VIEW_CORNER must be one of [dict keys $corner_names]"
}

read_db $out/final.odb
read_corner_libraries [list $corner]
set ::clock_tree_built 1

# View constraints
# write_timing_model would count a driving cell's delay into every arc (about 25 ps), so
# set_driving_cell is left out of the SDC that the views are written from.
set view_sdc $views/${level}_view.sdc
set source [open $::env(ABSTRACT_SDC_FILE)]
set sink [open $view_sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sink $line
  }
}
close $source
close $sink
read_sdc $view_sdc

# Parasitics
# extract_parasitics alone leaves the timer without wires, so the SPEF is read back.
# The platform has one set of extraction rules, so the SS session writes it for all corners.
if {$corner eq "ss" || ![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

set lib $views/${level}_[dict get $corner_names $corner].lib
write_timing_model -library_name ${level}_[dict get $corner_names $corner] $lib
set escaped [list $lib]

# Corner-free views, once
if {$corner eq "ss"} {
  set lef $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  lappend escaped $lef
  file copy -force $out/final.gds $views/$level.gds
  file copy -force $out/final.v $views/$level.v

  # One SDC for each of sign-off's modes
  set modes [exec python3 -c {
import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]:
    print(mode["name"], *mode["sdc"])
} signoff/$level.toml]
  foreach line [split $modes "\n"] {
    set files [lassign $line mode]
    exec env VIEW_MODE=$mode VIEW_MODE_SDC=$files openroad -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
  }
}

# Both writers escape bus bits (in_data\[0\]); plain brackets make them bus bits again
foreach view $escaped {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set handle [open $view w]
  puts -nonewline $handle [string map {"\\[" "\[" "\\]" "\]"} $text]
  close $handle
}
exec python3 flow/liberty_buses.py $lib >@ stdout 2>@ stderr

# Early against late arrival at each output
# A view holds one arc a pin, from the late analysis, whose pin capacitances are the top
# of the Liberty ranges, so the level above reads early arrivals from it that are too
# late. The ratio of early to late arrival at each output (derates off, 1.5 fF a pin)
# gives the extra early derate that the level above sets on the view.
unset_timing_derate
set_load 1.5 [all_outputs]
set ratio_report $reports/view_early_late_$corner.rpt
set handle [open $ratio_report w]
puts $handle "# output, early and late arrival in ps at $corner, derates off, 1.5 fF a pin"
set least ""
set outputs {}
foreach output [all_outputs] {
  lappend outputs [get_full_name $output]
}
foreach port [lsort $outputs] {
  set early_paths [find_timing_paths -to [get_ports $port] -path_delay min]
  if {![llength $early_paths]} {
    continue
  }
  set early [[lindex $early_paths 0] data_arrival_time]
  set late_paths [find_timing_paths -to [get_ports $port] -path_delay max]
  set late [[lindex $late_paths 0] data_arrival_time]
  if {$late <= 0} {
    continue
  }
  set ratio [expr {$early / $late}]
  puts $handle [format "%s %.2f %.2f %.4f" $port [expr {$early * 1e12}] [expr {$late * 1e12}] $ratio]
  if {$least eq "" || $ratio < [lindex $least 1]} {
    set least [list $port $ratio]
  }
}
if {$least eq ""} {
  close $handle
  error "no timed output for the early and late ratio"
}
puts $handle [format "least ratio %.4f at %s" [lindex $least 1] [lindex $least 0]]
close $handle
puts [format "view early/late at %s: least ratio %.4f at %s" $corner [lindex $least 1] [lindex $least 0]]
