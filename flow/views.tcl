# Views of the routed partition for the top: abstract LEF and the Liberty of one corner

source flow/common.tcl
source flow/corners.tcl

# One corner a session. With both loaded, the FF view would get the SS clock-to-output
# and hide hold misses at the top.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]

read_db $out/final.odb
read_corner_libraries [list $corner]
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

file mkdir $out/abstract
set lef $out/abstract/$level.lef
set lib $out/abstract/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib
set views [list $lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $lef
  lappend views $lef
}

# Both writers escape bus bits (in_data\[0\]); plain brackets make them bus bits again
foreach view $views {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set handle [open $view w]
  puts -nonewline $handle [string map {"\\[" "\[" "\\]" "\]"} $text]
  close $handle
}
exec python3 flow/liberty_buses.py $lib >@ stdout 2>@ stderr
