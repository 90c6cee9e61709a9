# EARLY CLOCK INSERTION
# core_clk is propagated through the multiplexer, trunk and H-tree in functional mode only for this report, and
# placement sees the clock ideal again with both modes open. The late arrivals come from the slow corner with
# the SDC's derates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [get_clocks core_clk]
set half_period [expr {[get_property $clock period] / 2}]
set scan_controls [get_ports {scan_mode scan_en}]
set_case_analysis 0 $scan_controls
set_propagated_clock $clock
estimate_parasitics -placement

set taps [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  $inst getName
}]]

set report [open $::env(REPORTS_DIR)/2_early_clock.rpt w]
puts $report "core_clk latency at the tap inputs, late, in ns"
puts $report [format "%-14s %10s %10s %8s %8s" tap x_um y_um rise fall]
set latest 0.0
set earliest {}
foreach name $taps {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin [get_pins $name/A]
  set rise [get_property $pin arrival_max_rise]
  set fall [expr {[get_property $pin arrival_max_fall] - $half_period}]
  set arrival [expr {max($rise, $fall)}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_tap $name
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
  puts $report [format "%-14s %10.1f %10.1f %8.3f %8.3f" $name [expr {double([$box xCenter]) / $dbu}] \
    [expr {double([$box yCenter]) / $dbu}] $rise $fall]
}
puts $report [format "latest %.3f ns at %s, spread %.3f ns" $latest $latest_tap [expr {$latest - $earliest}]]
puts $report ""
close $report

report_path -max -format full_clock_expanded -fields {capacitance slew} -digits 3 [get_pins $latest_tap/A] rise \
  >> $::env(REPORTS_DIR)/2_early_clock.rpt
utl::report [format "early clock: latest tap input %.3f ns, spread %.3f ns" $latest [expr {$latest - $earliest}]]

unset_propagated_clock $clock
unset_case_analysis $scan_controls
