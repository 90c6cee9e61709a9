# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
set failures {}

# UNCONSTRAINED ENDPOINTS
# Names in the SDC that match nothing are warnings of read_sdc, which make counts in this script's log.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_report] \n] 0]"
  puts $setup_report
}

# MACROS
# A macro must lie inside the core, off the others, and be R0 or MX so that met5 straps cross its met4 pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] is [$inst getOrient], not R0 or MX"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net, and each supply net must pass the grid check.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
puts "placed check: [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
