source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_size 16
set leaf_reach [expr {100 * $dbu}]
set group_size 8
set leaf_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set middle_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_16}
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkbuf_2}
set leaf_slew 0.24                                   ;# ns at ss, about 150 ps at typical
set middle_slew 0.50
set early_limit 0.10                                 ;# ns before the target that takes a delay cell

proc clock_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list $iterm [$box xCenter] [$box yCenter]
}

# A new buffer at the centre of its cluster, fed from the given net, drives the cluster's pins.
proc clock_driver {master name input_net cluster} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  foreach point $cluster {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  set center_x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
  free_site_place $inst [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] PLACED
  clock_join_group $inst $cluster
  return $inst
}

# A clock cell whose pins all lie in one placement group joins it, or legalization would push it out of the
# group's region, away from its pins.
proc clock_join_group {inst cluster} {
  set groups [lsort -unique [lmap point $cluster { [[lindex $point 0] getInst] getGroup }]]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    [lindex $groups 0] addInst $inst
  }
}

# Latest late arrival of the rising clock edge at the registers below a leaf. A leaf of a macro alone counts
# as arriving at 0.
proc clock_leaf_arrival {leaf} {
  set latest 0.0
  foreach iterm [[[$leaf findITerm [expr {[$leaf findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# The size from the list that brings the latest arrival below the driver nearest the target without passing it,
# or else the fastest. A size whose output slew passes the limit is left out.
proc clock_fit {driver cells leaves target slew_limit} {
  set db [ord::get_db]
  set output [get_pins "[$driver getName]/[expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]"]
  set best {}
  set fastest {}
  foreach cell $cells {
    $driver swapMaster [$db findMaster $cell]
    set arrival [tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]]
    if {$arrival <= $target && [get_property $output slew_max_rise] <= $slew_limit &&
        ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $cell $arrival]
    }
    if {$fastest eq "" || $arrival < [lindex $fastest 1]} {
      set fastest [list $cell $arrival]
    }
  }
  if {$best eq ""} {
    set best $fastest
  }
  $driver swapMaster [$db findMaster [lindex $best 0]]
}

# LEAVES AND MIDDLE LEVEL
# Every sink reaches its tap through a middle buffer and a leaf. A leaf is either a gate copy or a buffer of at
# most 16 free flops and macro clock pins, cut by the same rule as the gate clusters, so gated and free branches
# have the same stages. Each tap has at least one middle buffer, and a middle buffer drives at most 8 leaves.
set leaf_count 0
set middle_count 0
set groups {}
foreach tap [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  $inst getName
}]] {
  set tap_net [[[$block findInst $tap] findITerm X] getNet]
  set free {}
  set gates {}
  set leaves {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [clock_point $iterm]
    } else {
      lappend free [clock_point $iterm]
    }
  }
  if {[llength $free]} {
    foreach cluster [clock_gate_clusters $free $leaf_size $leaf_reach] {
      set leaf [clock_driver [$db findMaster [lindex $leaf_cells 1]] clock_leaf_$leaf_count $tap_net $cluster]
      lappend leaves [clock_point [$leaf findITerm A]]
      incr leaf_count
    }
  }

  # Gate copies and leaf buffers go to separate middle buffers, so that each kind can be balanced on its own.
  foreach kind [list $gates $leaves] {
    if {![llength $kind]} continue
    foreach group [clock_gate_clusters $kind $group_size [expr {1000000 * $dbu}]] {
      set middle [clock_driver [$db findMaster [lindex $middle_cells end]] clock_middle_$middle_count $tap_net $group]
      lappend groups [list $middle [lmap point $group { [lindex $point 0] getInst }] {}]
      incr middle_count
    }
  }
}
utl::report "local clock trees: $middle_count middle buffers, $leaf_count leaf buffers"

# LEGAL PLACES
# The balance below reads the wires, so the new cells go to legal places first.
detailed_placement

# BALANCE
# The heaviest taps need the strongest cells, and the others are slowed to their arrival. The target is the
# latest register of the clock as built. Each middle buffer takes the size that brings its latest register
# nearest the target without passing it, and a group still early by more than 0.1 ns gets a delay cell ahead
# of its middle buffer. Each leaf then takes the size that brings its registers nearest the target in the same
# way. The rounds repeat because each size changes the load on the level above.
set scan_controls [get_ports {scan_mode scan_en}]
set_case_analysis 0 $scan_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0.0
foreach group $groups {
  foreach leaf [lindex $group 1] {
    set target [expr {max($target, [clock_leaf_arrival $leaf])}]
  }
}
set balanced {}
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach group $groups {
    lassign $group middle leaves delay
    clock_fit $middle $middle_cells $leaves $target $middle_slew
    set group_latest [tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]]
    if {$delay eq "" && $group_latest > 0 && $group_latest < $target - $early_limit} {
      set delay [clock_driver [$db findMaster [lindex $delay_cells 0]] [$middle getName]_delay \
        [[$middle findITerm A] getNet] [list [clock_point [$middle findITerm A]]]]
      incr delayed
    }
    if {$delay ne ""} {
      clock_fit $delay $delay_cells $leaves $target $middle_slew
      clock_fit $middle $middle_cells $leaves $target $middle_slew
    }
    lappend balanced [list $middle $leaves $delay]
  }
  set groups $balanced
  set balanced {}
  set latest 0.0
  set earliest {}
  foreach group $groups {
    lassign $group middle leaves delay
    foreach leaf $leaves {
      if {[string match clock_leaf_* [$leaf getName]]} {
        clock_fit $leaf $leaf_cells [list $leaf] $target $leaf_slew
      } else {
        clock_fit $leaf $gate_cells [list $leaf] $target $leaf_slew
      }
    }
    set group_latest [tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]]
    set latest [expr {max($latest, $group_latest)}]
    if {$group_latest > 0 && ($earliest eq "" || $group_latest < $earliest)} {
      set earliest $group_latest
    }
  }
  utl::report [format "local clock trees: round %d, %d delay cells, group arrivals %.3f to %.3f ns, target %.3f ns" \
    $round $delayed $earliest $latest $target]
}

# A group that ends up past the target, because its neighbours changed the load on its tap, is sped up again.
set late 0
foreach group $groups {
  lassign $group middle leaves delay
  if {[tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]] > $target} {
    if {$delay ne ""} {
      clock_fit $delay $delay_cells $leaves $target $middle_slew
    }
    clock_fit $middle $middle_cells $leaves $target $middle_slew
    incr late
  }
}
utl::report "local clock trees: $late groups sped up to the target"
unset_case_analysis $scan_controls

# PROTECTION
# Timing repair may size or remove cells that a script placed, so the local trees are kept as built.
foreach group $groups {
  lassign $group middle leaves delay
  foreach inst [list $middle {*}$leaves {*}$delay] {
    $inst setDoNotTouch 1
  }
}
