# Timing ECO on the routed database: repair with extracted parasitics, then reroute what changed

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(SDC_FILE)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers [expr {[info exists ::env(MIN_CLOCK_ROUTING_LAYER)] ? $::env(MIN_CLOCK_ROUTING_LAYER) : "M4"}]-$::env(MAX_ROUTING_LAYER)

read_db $out/6_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $layers -clock $clock_layers
set block [ord::get_db_block]
set report $reports/6_eco.rpt
file delete $report

proc extract_both {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/6_eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::out/6_eco.spef
  }
}

# Global routes of the routed nets, which the incremental reroute starts from
set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.25}]
set_global_routing_layer_adjustment $layers $adjustment
pin_access
global_route -congestion_iterations 30

# Placement estimates first, which the resizer then uses for every net that it changes,
# and extracted parasitics over them for all the others
estimate_parasitics -placement
extract_both
report_corner_timing $report "routed, before the ECO"

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair: setup in func, then hold with scan_en free
# Setup repair only swaps Vt, which keeps every footprint, pin and wire. The buffering
# moves build trees from global routes, which are incomplete for nets routed in detail
# (RSZ-0074), and a rerouted net whose sink sits among old wires can find no access to
# it (DRT-1231). Hold buffers go in only where hold fails outright.
global_route -start_incremental
read_sdc $::env(FUNC_SDC_FILE)
source flow/useful_skew.tcl

# The moved clock pins leave the resizer's parasitics inconsistent (EST-0104), so they are
# set up again as at the start. The new pins have no parasitics until the reroute.
if {[llength $skew_nets]} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out/6_eco.spef
  }
}
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Only new and resized cells may move: every other cell is locked while they are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth] != [[$inst getMaster] getWidth]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# A site of room on either side keeps the pins of the cells beside them reachable
if {[llength $changed]} {
  set names {}
  foreach inst $changed {
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are rebuilt, and those of the cells
# within 5 um of it in its own and the next rows too. Their pins can lose every access
# point to the old wires around the changed cell, which stops the router (DRT-1231).
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set row_reach [expr {[$block getDbUnitsPerMicron] / 8}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] && $inst ni $changed} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_reach}]]
}
set touched [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $skew_nets {
  dict set touched [$net getName] $net
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
append_line $report "\nECO: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# Detailed route of the rebuilt nets, antennas checked again
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3 -ratio_margin 20
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/6_eco_antennas.rpt

set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set handle [open $reports/6_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
append_line $report "router DRC markers: $markers"
global_connect
write_db $out/6_eco.odb

extract_both
report_corner_timing $report "after the ECO, extracted parasitics"
