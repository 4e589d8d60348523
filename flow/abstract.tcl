# Views of the placed partition for the top: LEF and one Liberty corner (SS). The LEF is
# named *_placed.lef, so that it never overwrites the routed LEF that the views stage
# writes into the same folder; the top takes the routed LEF where it exists.

source flow/common.tcl
read_db $out/4_place.odb
read_libraries

# The view's SDC leaves out set_driving_cell, which write_timing_model would add to every arc
read_sdc $::env(ABSTRACT_SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $out/abstract
set lef $out/abstract/${level}_placed.lef
set lib $out/abstract/$level.lib
write_abstract_lef -bloat_occupied_layers $lef
write_timing_model -library_name ${level}_ss $lib

# Both writers escape bus bits (in_data\[0\]), and the reader then matches neither the
# other view nor the top's bus ports. Plain brackets make them bus bits again.
foreach view [list $lef $lib] {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set handle [open $view w]
  puts -nonewline $handle [string map {"\\[" "\[" "\\]" "\]"} $text]
  close $handle
}
