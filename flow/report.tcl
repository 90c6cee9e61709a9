# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(REPORT_DIR)/place_timing.txt w]
puts $report [format "die_um          %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "core_um         %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells           %d" $cells]
puts $report [format "cell_area_um2   %.0f" $cell_area]
puts $report [format "tap_area_um2    %.0f" $tap_area]
puts $report [format "macro_area_um2  %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ns    %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns    %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns     %.3f" [worst_slack -min]]

# SPARE REACH
# Distance from every register to the centre of its nearest spare cluster, the cluster's tie cell.
set clusters {}
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  incr spare_cells
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_tie [$inst getName]]} {
    set box [$inst getBBox]
    lappend clusters [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
set farthest 0.0
set beyond 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL" ||
      [[$inst getMaster] findMTerm Q] eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set nearest {}
  foreach cluster $clusters {
    set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} continue
  if {$nearest > 150.0} {
    incr beyond
    puts [format "spare reach: %s %.0f um from the nearest cluster" [$inst getName] $nearest]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts $report [format "spare_clusters  %d" [llength $clusters]]
puts $report [format "spare_cells     %d" $spare_cells]
puts $report [format "spare_area_um2  %.0f" $spare_area]
puts $report [format "spare_reach_um  %.0f (%d registers beyond 150 um)" $farthest $beyond]
close $report

# PATHS
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORT_DIR)/place_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/place_paths.txt
report_checks -path_delay min -format end -group_path_count 5 > $::env(REPORT_DIR)/place_hold.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/place_electrical.txt

write_def $::env(DEF)
