# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
set failures {}

# UNCONSTRAINED ENDPOINTS
# Names in the SDC that match nothing are warnings of read_sdc, which make counts in this script's log. The
# spare flops' clock pins are tied low, so they read as unclocked registers: the pins of spare_* cells are left
# out, and a warning that lists nothing else with them.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set spare_pins 0
set findings {}
foreach line [split $setup_report \n] {
  if {[regexp {^\s+spare_[0-9]+_\S+$} $line]} {
    incr spare_pins
  } elseif {[regexp {^\s} $line]} {
    lappend findings $line
  } elseif {[string trim $line] ne ""} {
    if {[llength $findings] && ![regexp {^\s} [lindex $findings end]]} {
      set findings [lrange $findings 0 end-1]
    }
    lappend findings $line
  }
}
if {[llength $findings] && ![regexp {^\s} [lindex $findings end]]} {
  set findings [lrange $findings 0 end-1]
}
puts "check_setup: $spare_pins pins of spare cells left out"
if {[llength $findings]} {
  lappend failures "check_setup: [lindex $findings 0]"
  puts [join $findings \n]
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

# REVISION AND SPARE CELLS
# The four revision tie cells and every spare cell stand fixed, as the floorplan put them, and every input of a
# spare cell is still on its own cluster's tie net, so that no repair has buffered or split one.
set revision_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_reg_port\.u_revision[0-3]\.u_tie$} $name]} {
    incr revision_cells
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "revision cell $name is [[$inst getMaster] getName], [$inst getPlacementStatus]"
    }
  }
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} continue
  incr spare_cells
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "spare cell $name is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)\$" [$net getName]]} {
      lappend failures "spare pin $name/[[$iterm getMTerm] getName] is not on its cluster's tie net"
    }
  }
}
if {$revision_cells != 4} {
  lappend failures "$revision_cells revision tie cells, not 4"
}
if {$spare_cells == 0} {
  lappend failures "no spare cells"
}
puts "revision cells: $revision_cells, spare cells: $spare_cells"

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
