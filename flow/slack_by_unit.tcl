# DESIGN
# A placed database has no clock tree yet: IDEAL_CLOCKS=1 times it with ideal clocks, as the placement report
# does. Behind the tree the SDC is read again, so that the core port budgets take the mean clock arrival.
proc stage_parasitics {} {
  if {$::env(SPEF) ne ""} {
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
if {$::env(IDEAL_CLOCKS) ne "1"} {
  set_propagated_clock [all_clocks]
  stage_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
stage_parasitics

# ENDPOINTS UNDER THE MARGIN
# Every setup endpoint with less slack than the margin, worst first, and a summary by unit. The engine's
# hypothesis datapaths are counted apart from its control.
set margin [expr {[info exists ::env(SLACK_MARGIN)] ? $::env(SLACK_MARGIN) : 0.0}]
set lines {}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set slack [expr {[$path slack] * 1e9}]
  set endpoint [get_full_name [$path pin]]
  set unit [lindex [split $endpoint .] 0]
  if {![string match u_* $unit]} {
    set unit ports
  } elseif {$unit eq "u_engine"} {
    set unit [expr {[string match *u_datapath* $endpoint] ? "u_engine datapaths" : "u_engine control"}]
  }
  dict update units $unit entry {
    if {![info exists entry]} { set entry [list 0 $slack 0.0] }
    lassign $entry count worst total
    set entry [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  lappend lines [format "%8.3f  %s  from %s" $slack $endpoint [get_full_name [$path startpoint]]]
}

set report [open $::env(REPORT) w]
puts $report "setup endpoints under $margin ns by unit, [file tail $::env(STAGE_DB)], [file tail $::env(SDC)]"
puts $report [format "%-20s %9s %9s %9s" unit endpoints worst total]
set all 0
foreach {unit entry} [lsort -stride 2 -real -index {1 1} $units] {
  lassign $entry count worst total
  puts $report [format "%-20s %9d %9.3f %9.1f" $unit $count $worst $total]
  incr all $count
}
puts $report "\nendpoints, worst first"
puts $report [join [lsort -real -index 0 $lines] \n]
close $report
puts "slack by unit: $all endpoints under $margin ns"
