# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Placement estimates are taken only when they are asked for by name, so that a missing SPEF can never pass for a
# routed result.
set placement [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {$placement} {
  estimate_parasitics -placement
  set parasitics "placement parasitics (estimate)"
} else {
  if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    error "no SPEF given, and PARASITICS is not placement"
  }
  if {![file readable $::env(SPEF)]} {
    error "SPEF $::env(SPEF) cannot be read"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    lappend unannotated [string trim $line]
  }
}

# LIMITS
set delay_limit $::env(GRAY_DELAY_NS)
set spread_limit $::env(GRAY_SPREAD_NS)
set bus_count $::env(GRAY_BUSES)
set bit_count $::env(GRAY_BITS)

# BUSES
# Each lane_rx sends its write pointer's Gray register into the first stage of its core-side sync_cell and its
# read pointer's Gray register back into the first stage of the lane-side one.
set buses {}
foreach cell [get_cells -quiet *.u_write_gray_sync.stage1*] {
  regexp {^(.*)\.u_write_gray_sync\.} [get_full_name $cell] -> lane
  lappend buses [list $lane write_gray u_write_gray_sync]
}
foreach cell [get_cells -quiet *.u_read_gray_sync.stage1*] {
  regexp {^(.*)\.u_read_gray_sync\.} [get_full_name $cell] -> lane
  lappend buses [list $lane read_gray u_read_gray_sync]
}
set buses [lsort -unique $buses]

# Delay of a bit as set_max_delay -ignore_clock_latency sees it: arrival at the first stage's D pin less the
# clock arrival at the source register's CLK pin, late with late and early with early. The result is
# {source late early clock faults}, where clock is the late clock arrival at the source.
proc bit_delays {sink_d expected_source} {
  global unannotated
  set faults {}
  set path [lindex [find_timing_paths -to $sink_d -path_delay max -unconstrained] 0]
  if {$path eq ""} {
    return [list - 0.0 0.0 0.0 [list "no path into $sink_d"]]
  }
  set start [get_full_name [get_property $path startpoint]]
  set source [regsub {/[^/]+$} $start ""]
  set rest [string range $source [string length $expected_source] end]
  if {[string first $expected_source $source] != 0 || ($rest ne "" && [string index $rest 0] ne "\$")} {
    lappend faults "launched by $source"
  }
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[lsearch -exact $unannotated $pin] >= 0} {
      lappend faults "$pin has no parasitics"
    }
  }
  set clock_pin [get_pins -quiet $source/CLK]
  if {$clock_pin eq ""} {
    return [list $source 0.0 0.0 0.0 [list {*}$faults "$source has no CLK pin"]]
  }
  set sink_pin [get_pins $sink_d]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set data_late [expr {max([get_property $sink_pin arrival_max_rise], [get_property $sink_pin arrival_max_fall])}]
  set data_early [expr {min([get_property $sink_pin arrival_min_rise], [get_property $sink_pin arrival_min_fall])}]
  list $source [expr {$data_late - $clock_late}] [expr {$data_early - $clock_early}] $clock_late $faults
}

# REPORT
# The spread is the latest late arrival at a first stage less the earliest early one. Every bit counts from its
# own source's late clock arrival, so the launch skew within the bus is included but the derate on the shared
# clock tree is not taken twice.
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "Gray pointer buses at $corner, SDC derates, [file tail $::env(STAGE_DB)], $parasitics (ns)"
puts $report [format "%-24s %-18s %4s %7s %8s %11s %7s %9s %10s  %s" bus receiver bits worst earliest \
  launch_skew spread delay_max spread_max result]
set failed 0
set details {}
foreach bus $buses {
  lassign $bus lane register receiver
  set faults {}
  set sources {}
  foreach cell [get_cells -quiet $lane.$register*] {
    if {[regexp "^[string map {. \\.} $lane.$register]\\\[(\\d+)\\\]" [get_full_name $cell] -> index]} {
      lappend sources $index
    }
  }
  set sinks {}
  foreach cell [get_cells -quiet $lane.$receiver.stage1*] {
    if {[regexp {stage1\[(\d+)\]} [get_full_name $cell] -> index]} {
      lappend sinks [list $index [get_full_name $cell]/D]
    }
  }
  for {set index 0} {$index < $bit_count} {incr index} {
    if {[lsearch -exact $sources $index] < 0} {
      lappend faults "bit $index has no source register"
    }
    if {[lsearch -exact -index 0 $sinks $index] < 0} {
      lappend faults "bit $index has no first stage"
    }
  }
  if {[llength $sources] != $bit_count || [llength $sinks] != $bit_count} {
    lappend faults "[llength $sources] source registers and [llength $sinks] first stages, expected $bit_count"
  }

  set bits {}
  foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink index sink_d
    lassign [bit_delays $sink_d "$lane.$register\[$index\]"] source late early clock bit_faults
    foreach fault $bit_faults {
      lappend faults "bit $index: $fault"
    }
    lappend bits [list $index $late $early $clock $source]
    lappend details [format "%-24s bit %d  late %6.3f  early %6.3f  launch %6.3f  %s" "$lane.$register" $index \
      $late $early $clock $source]
  }

  set worst 0.0
  set earliest 0.0
  set launch_skew 0.0
  set spread 0.0
  if {[llength $bits]} {
    set worst [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 1 }]]
    set earliest [tcl::mathfunc::min {*}[lmap bit $bits { lindex $bit 2 }]]
    set clocks [lmap bit $bits { lindex $bit 3 }]
    set launch_skew [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}]
    set spread [expr {[tcl::mathfunc::max {*}[lmap bit $bits { expr {[lindex $bit 3] + [lindex $bit 1]} }]] \
      - [tcl::mathfunc::min {*}[lmap bit $bits { expr {[lindex $bit 3] + [lindex $bit 2]} }]]}]
  }
  set result pass
  if {[llength $faults] || $worst > $delay_limit || $spread > $spread_limit} {
    set result FAIL
    incr failed
  }
  puts $report [format "%-24s %-18s %4d %7.3f %8.3f %11.3f %7.3f %9.2f %10.2f  %s" "$lane.$register" $receiver \
    [llength $bits] $worst $earliest $launch_skew $spread $delay_limit $spread_limit $result]
  foreach fault $faults {
    puts $report "  $fault"
  }
}
if {[llength $buses] != $bus_count} {
  puts $report "FAIL [llength $buses] Gray buses found, expected $bus_count"
  incr failed
}
puts $report ""
puts $report [join $details \n]
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failed} {
  puts "gray check: $failed failures among [llength $buses] buses at $corner"
  exit 1
}
puts "gray check: all $bus_count buses within $delay_limit ns and $spread_limit ns at $corner"
