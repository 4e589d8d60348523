# Fill, supply connections, final database, netlist, DEF and GDS

source flow/common.tcl

# Fillers of each Vt, because the placer matches a filler to the implant beside it
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
if {[info exists ::env(FILL_CELLS)]} {
  set fill_cells $::env(FILL_CELLS)
}

# The top's last round is the closure stage's (flow/closure_top.sh)
read_db $out/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_eco"}].odb
read_libraries

# Net names
# A net that has the name of an instance (the scan_en buffers and the SRAM clock buffers
# drive nets of their own name) is not legal Verilog, and SPEF readers take its nodes
# for pins of that instance. Such nets get a _net suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Fill
# Plain fillers only, because decap cells added after routing can break spacing to wires
filler_placement $fill_cells
check_placement -verbose
global_connect

# Every row must be full: count the sites that no cell covers
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  set row_height [$box dy]
  set row_base [$box yMin]
}
set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {$row_base + int(ceil(double([$box yMin] - $row_base) / $row_height)) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach segment [dict get $rows $y] {
      lassign $segment left right
      set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      if {$width > 0} {
        dict incr covered $y $width
      }
    }
  }
}
set empty_sites 0
dict for {y segments} $rows {
  set free [expr {[dict exists $covered $y] ? -[dict get $covered $y] : 0}]
  foreach segment $segments {
    lassign $segment left right site_width
    incr free [expr {$right - $left}]
  }
  incr empty_sites [expr {$free / $site_width}]
}
set report $reports/7_final.rpt
set handle [open $report w]
puts $handle "empty sites after fill: $empty_sites"
close $handle
report_design_area

write_db $out/final.odb

# Netlist without supplies or physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v
write_def $out/final.def

# GDS
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set stream_options {}
if {$level eq "hank_pdc"} {
  lappend stream_options -rd macro_gds=$::env(PARTITION_GDS)
}
exec klayout -zz -r flow/stream_gds.py \
  -rd def_file=$out/final.def -rd gds=$out/final.gds -rd top=$level -rd platform=$platform \
  -rd lefs=[join $lef_files] -rd cell_gds=[join $cell_gds] -rd allow_empty=fakeram.* {*}$stream_options \
  >@ stdout 2>@ stderr
