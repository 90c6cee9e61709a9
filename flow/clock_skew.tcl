# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Late and early arrival of the clock's rising source edge at a pin. Behind an odd number of inversions that
# edge falls.
proc clock_arrivals {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set pin [get_pins $pin]
  list [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]
}

proc clock_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walks the clock network below a net whose driver has the given arrivals. Registers and macros are sinks, and
# every other cell passes the clock on. The result is {late early skew registers macros}: the latest late and
# earliest early arrival at a register, the worst skew between two registers, and the sink lists {pin late early}
# with the slew at the end of a register's entry.
# Two registers below different loads of a net share the path up to its driver, so the skew between them is
# their late minus early arrival less the difference of late and early at that driver.
proc clock_walk {net inverted late early} {
  set branches {}
  set registers {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [list [clock_pin $iterm] {*}[clock_arrivals [clock_pin $iterm] $inverted]]
      continue
    }
    set name [$master getName]
    if {![string match *clkp* $name] && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL")} {
      lassign [clock_arrivals [clock_pin $iterm] $inverted] sink_late sink_early
      lappend branches [list $sink_late $sink_early 0.0]
      lappend registers [list [clock_pin $iterm] $sink_late $sink_early \
        [get_property [get_pins [clock_pin $iterm]] slew_max_[expr {$inverted ? "fall" : "rise"}]]]
      continue
    }
    set output_inverted [expr {$inverted ^ [regexp {__(clk)?(inv|nand|nor)} $name]}]
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      lassign [clock_arrivals [clock_pin $output] $output_inverted] output_late output_early
      lassign [clock_walk [$output getNet] $output_inverted $output_late $output_early] \
        branch_late branch_early branch_skew branch_registers branch_macros
      if {[llength $branch_registers]} {
        lappend branches [list $branch_late $branch_early $branch_skew]
      }
      lappend registers {*}$branch_registers
      lappend macros {*}$branch_macros
    }
  }
  if {![llength $branches]} {
    return [list {} {} 0.0 {} $macros]
  }
  set shared [expr {$late - $early}]
  set skew [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 2 }]]
  if {[llength $branches] > 1} {
    set by_late {}
    set by_early {}
    set index 0
    foreach branch $branches {
      lappend by_late [list [lindex $branch 0] $index]
      lappend by_early [list [lindex $branch 1] $index]
      incr index
    }
    foreach late_entry [lrange [lsort -real -decreasing -index 0 $by_late] 0 1] {
      foreach early_entry [lrange [lsort -real -index 0 $by_early] 0 1] {
        if {[lindex $late_entry 1] == [lindex $early_entry 1]} continue
        set skew [expr {max($skew, [lindex $late_entry 0] - [lindex $early_entry 0] - $shared)}]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 0 }]]
  set earliest [tcl::mathfunc::min {*}[lmap branch $branches { lindex $branch 1 }]]
  list $latest $earliest $skew $registers $macros
}

# TARGETS
set targets [list \
  core_clk [list $::env(CORE_INSERTION_NS) $::env(CORE_SKEW_NS)] \
  lane_clk0 [list $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS)] \
  lane_clk1 [list $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS)] \
  lane_clk2 [list $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS)] \
  lane_clk3 [list $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS)]]

# INSERTION AND SKEW
# Insertion is the latest late arrival at a register clock pin. Skew is the worst late launch against early
# capture between any two registers of the clock, with the common path taken off, so the derates count in full
# below the point where two branches part. The largest slew at a register clock pin is listed as well, and not
# judged here, since its limit holds at the typical corner.
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "clock insertion and skew at $corner, 5% derates, [file tail $::env(STAGE_DB)] (ns)"
puts $report [format "%-10s %9s %10s %10s %8s %10s %8s %6s %12s  %s" clock registers insertion earliest skew \
  insertion_max skew_max slew macros result]
set failed 0
foreach {clock target} $targets {
  lassign $target insertion_limit skew_limit
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  lassign [clock_walk [$port getNet] 0 0.0 0.0] late early skew registers macros
  if {![llength $registers]} {
    error "$clock reaches no register"
  }
  set macro_range -
  if {[llength $macros]} {
    set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 2 }]] \
      [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 1 }]]]
  }
  set result pass
  if {$late > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr failed
  }
  set slew [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 3 }]]
  puts $report [format "%-10s %9d %10.3f %10.3f %8.3f %10.2f %8.2f %6.3f %12s  %s" $clock [llength $registers] $late \
    $early $skew $insertion_limit $skew_limit $slew $macro_range $result]

  set latest [lindex [lsort -real -decreasing -index 1 $registers] 0]
  set earliest [lindex [lsort -real -index 2 $registers] 0]
  lappend extremes [format "%-10s latest %s %.3f, earliest %s %.3f" $clock [lindex $latest 0] [lindex $latest 1] \
    [lindex $earliest 0] [lindex $earliest 2]]
}
puts $report ""
puts $report [join $extremes \n]
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failed} {
  puts "clock check: $failed of [expr {[llength $targets] / 2}] clocks miss their targets at $corner"
  exit 1
}
puts "clock check: every clock meets its targets at $corner"
