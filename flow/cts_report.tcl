# DESIGN
# The SDC is read twice: first to define the clocks for the parasitics, then behind the tree, where the core
# port budgets take the mean clock arrival as their reference. The parasitics are read again after it, because
# the port loads that it sets are timed wrongly until then. A routed database comes with its extracted SPEF,
# and any other stage is estimated from placement.
proc stage_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
stage_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_parasitics

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set clock_cells 0
set clock_gates 0
set spare_cells 0
set spare_area 0.0
set decap_cells 0
set decap_area 0.0
set fill_cells 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller]} {
    incr fill_cells
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![llength [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]]} {
    incr decap_cells
    set decap_area [expr {$decap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *sdlclkp* [$master getName]]} {
      incr clock_gates
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          incr clock_cells
          break
        }
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(REPORT) w]
puts $report "corner          $::env(CORNER)"
puts $report "parasitics      [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne {} ? [file tail $::env(SPEF)] : {placement estimate}}]"
puts $report [format "cells           %d" $cells]
puts $report [format "clock_cells     %d" $clock_cells]
puts $report [format "clock_gates     %d" $clock_gates]
puts $report [format "cell_area_um2   %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "spare_cells     %d" $spare_cells]
puts $report [format "spare_area_um2  %.0f" $spare_area]
puts $report [format "decap_cells     %d" $decap_cells]
puts $report [format "decap_area_um2  %.0f" $decap_area]
puts $report [format "fill_cells      %d" $fill_cells]
puts $report [format "fill_area_um2   %.0f" $fill_area]
puts $report [format "setup_wns_ns    %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns    %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns     %.3f" [worst_slack -min]]
puts $report [format "hold_tns_ns     %.3f" [total_negative_slack -min]]
close $report

# PATHS
set prefix [file rootname $::env(REPORT)]
report_checks -path_delay max -group_path_count 5 -format end > ${prefix}_ends.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.txt
