# CORE CLOCK SINKS
# The sinks are every load of the core clock root besides the trunk, and every load of a tap: flops, the clock
# gates and the clock pins of the sample buffer macros. Gated flops stay behind their gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[[$block findInst clock_trunk_1] findITerm A] getNet]

set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend taps [list [$box xCenter] [$box yCenter] [[$inst findITerm X] getNet] [$inst getName]]
  }
}
if {[llength $taps] != 32} {
  error "expected 32 core clock taps, found [llength $taps]"
}

set sinks {}
foreach net [list $root_net {*}[lmap tap $taps { lindex $tap 2 }]] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne "clock_trunk_1"} {
      lappend sinks $iterm
    }
  }
}

# NEAREST TAP
# Unplaced cells stand at the origin, so before global placement they all wait on the south-west tap.
array unset tap_load
array unset tap_reach
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  set x [$box xCenter]
  set y [$box yCenter]
  set best_distance {}
  foreach tap $taps {
    lassign $tap tap_x tap_y tap_net tap_name
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_net $tap_net
      set best_name $tap_name
    }
  }
  $iterm disconnect
  $iterm connect $best_net
  incr tap_load($best_name)
  if {![info exists tap_reach($best_name)] || $best_distance > $tap_reach($best_name)} {
    set tap_reach($best_name) $best_distance
  }
}

# The root now drives the trunk alone, and repair must leave it so.
$root_net setDoNotTouch 1

# TAP LOADS
set report [open $::env(REPORTS_DIR)/clock_taps.rpt w]
puts $report [format "%-14s %10s %10s %6s %12s" tap x_um y_um sinks farthest_um]
foreach tap [lsort -dictionary -index 3 $taps] {
  lassign $tap tap_x tap_y tap_net tap_name
  set load [expr {[info exists tap_load($tap_name)] ? $tap_load($tap_name) : 0}]
  set reach [expr {[info exists tap_reach($tap_name)] ? double($tap_reach($tap_name)) / $dbu : 0.0}]
  puts $report [format "%-14s %10.1f %10.1f %6d %12.1f" $tap_name [expr {double($tap_x) / $dbu}] \
    [expr {double($tap_y) / $dbu}] $load $reach]
}
close $report
utl::report "clock taps: [llength $sinks] core clock sinks on [llength $taps] taps"
