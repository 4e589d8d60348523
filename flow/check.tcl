# Checks on the globally placed partition; any finding fails the run

source flow/common.tcl
set failures {}

# Constraints read clean: no STA warning (an object that matches nothing, for one)
read_db $out/4_1_global_place.odb
read_libraries
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_text [utl::teeStringEnd]
foreach message [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_text] {
  lappend failures "sdc: $message"
}
source $platform/setRC.tcl

# Every endpoint constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [utl::teeStringEnd]]
if {$setup_text ne ""} {
  lappend failures "check_setup: [lindex [split $setup_text \n] 0]"
}

# Macros legal: placed, fixed, inside the core, on the grid, without overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $site_width || [$box yMin] % $row_height} {
    lappend failures "macro [$inst getName] is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# The standard cells are only globally placed: legalize them here, in memory, so that
# check_placement and the grid check see rows and rails as detailed placement will
if {[catch {detailed_placement} message]} {
  lappend failures "detailed_placement: $message"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Every supply pin on its net, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set handle [open $reports/check_ci.rpt w]
if {[llength $failures]} {
  foreach failure $failures {
    puts $handle "FAIL $failure"
    puts "FAIL $failure"
  }
  close $handle
  exit 1
}
puts $handle "PASS: constraints, endpoints, macros and supplies"
puts "PASS: constraints, endpoints, macros and supplies"
close $handle
