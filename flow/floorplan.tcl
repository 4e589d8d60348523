# Netlist and constraints for the floorplan stage

source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $out/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
