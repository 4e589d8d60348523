# Timing-driven global placement; the scan chains are stitched on its result

source flow/common.tcl
load_stage $out/3_pdn.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Ingress flops in the west band beside the link pins. The links leave 309 ps for
# tready, and without the region the placer drew the far links' flops towards the
# partitions. The send registers of channels 2 and 3 join them: their mid-row stage
# gives the row a cycle of its own, but without the region the placer drew the send
# registers to the stage, and the skid buffers' read mux then drove them across about
# 390 um (T10, setup -131 ps at SS).
if {$::env(LEVEL) eq "hank_pdc"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [expr {round($::env(WEST_BAND) * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block ingress]
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]
  set group [odb::dbGroup_create $region ingress]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {g_link*u_ingress*} $name] ||
        [regexp {^u_distribution\.g_channel\\?\[[23]\\?\]\.sent_(data|last)_q} $name]} {
      $group addInst $inst
    }
  }
  puts "ingress region: [llength [$group getInsts]] cells"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The region has served global placement. Repair buffers join no group, and the
# legalizer treats a region as a fence, so it goes before they come.
if {$::env(LEVEL) eq "hank_pdc"} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
global_connect
write_db $out/4_1_gpl_unstitched.odb
