source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_size 16
set leaf_reach [expr {100 * $dbu}]
set group_size 12
set leaf_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set driver_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_16}
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkbuf_2}
set leaf_slew 0.20                                   ;# ns at ss, about 135 ps at typical
set driver_slew 0.50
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
  set net [odb::dbNet_create $block ${name}_out]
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

source [file join [file dirname [info script]] clock_fit.tcl]

# LEAVES AND TAP DRIVERS
# Every sink reaches its tap's H-tree arm through a tap driver and a leaf. A leaf is either a gate copy or a
# buffer of at most 16 free flops and macro clock pins, cut by the same rule as the gate clusters, so gated and
# free branches have the same stages. A tap driver takes at most 12 leaves of one kind, so that each kind can be
# balanced on its own. The tap buffer of the early clock drives the group nearest to it, and the other groups
# get drivers of their own on the same arm, at their centres, because one buffer cannot drive a heavy tap's
# leaves and a middle level would cost a stage.
set leaf_count 0
set driver_count 0
set groups {}
set arm_nets {}
foreach tap [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  $inst getName
}]] {
  set tap_inst [$block findInst $tap]
  set tap_net [[$tap_inst findITerm X] getNet]
  set arm_net [[$tap_inst findITerm A] getNet]
  $arm_net setDoNotTouch 0
  lappend arm_nets $arm_net
  $tap_inst setDoNotTouch 0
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

  set tap_groups {}
  foreach kind [list $gates $leaves] {
    if {[llength $kind]} {
      lappend tap_groups {*}[clock_gate_clusters $kind $group_size [expr {1000000 * $dbu}]]
    }
  }
  set tap_box [$tap_inst getBBox]
  set nearest {}
  set index 0
  foreach group $tap_groups {
    set distance 0
    foreach point $group {
      incr distance [expr {abs([lindex $point 1] - [$tap_box xCenter]) + abs([lindex $point 2] - [$tap_box yCenter])}]
    }
    set distance [expr {$distance / [llength $group]}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $index $distance]
    }
    incr index
  }
  set index 0
  foreach group $tap_groups {
    if {$index == [lindex $nearest 0]} {
      set driver $tap_inst
    } else {
      set driver [clock_driver [$db findMaster [lindex $driver_cells end]] ${tap}_$index $arm_net $group]
      incr driver_count
    }
    lappend groups [list $driver [lmap point $group { [lindex $point 0] getInst }] {}]
    incr index
  }
}
utl::report "local clock trees: $driver_count tap drivers beside the 32 tap buffers, $leaf_count leaf buffers"

# LEGAL PLACES
# The balance below reads the wires, so the new cells go to legal places first.
detailed_placement

# BALANCE
# The heaviest groups need the strongest cells, and the others are slowed to their arrival. The target is the
# latest register of the clock as built. Each tap driver takes the size that brings its latest register nearest
# the target without passing it, and a group still early by more than 0.1 ns gets a delay cell ahead of its
# driver. Each leaf then takes the size that brings its registers nearest the target in the same way. The
# rounds repeat because each size changes the load on the level above.
set scan_controls [get_ports {scan_mode scan_en}]
set_case_analysis 0 $scan_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The target is the latest register with every leaf and driver at its fastest size, so that no group is slowed
# to the arrival of a size that a faster one would beat.
set target 0.0
foreach group $groups {
  lassign $group driver leaves delay
  foreach leaf $leaves {
    clock_fit $leaf [expr {[string match clock_leaf_* [$leaf getName]] ? $leaf_cells : $gate_cells}] [list $leaf] 0.0 \
      $leaf_slew
  }
  clock_fit $driver $driver_cells $leaves 0.0 $driver_slew
}
foreach group $groups {
  foreach leaf [lindex $group 1] {
    set target [expr {max($target, [clock_leaf_arrival $leaf])}]
  }
}
utl::report [format "local clock trees: latest register at %.3f ns with the fastest sizes" $target]
set balanced {}
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach group $groups {
    lassign $group driver leaves delay
    clock_fit $driver $driver_cells $leaves $target $driver_slew
    set group_latest [tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]]
    if {$delay eq "" && $group_latest > 0 && $group_latest < $target - $early_limit} {
      set delay [clock_driver [$db findMaster [lindex $delay_cells 0]] [$driver getName]_delay \
        [[$driver findITerm A] getNet] [list [clock_point [$driver findITerm A]]]]
      incr delayed
    }
    lappend balanced [list $driver $leaves $delay]
  }

  # New delay cells go to legal places at once, because the legalizer can move them far from a crowded tap,
  # and their nets have no parasitics until they are estimated again.
  if {$delayed} {
    detailed_placement
    estimate_parasitics -placement
  }
  foreach group $balanced {
    lassign $group driver leaves delay
    if {$delay ne ""} {
      clock_fit $delay $delay_cells $leaves $target $driver_slew
      clock_fit $driver $driver_cells $leaves $target $driver_slew
    }
  }
  set groups $balanced
  set balanced {}
  set latest 0.0
  set earliest {}
  foreach group $groups {
    lassign $group driver leaves delay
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
  lassign $group driver leaves delay
  if {[tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]] > $target} {
    if {$delay ne ""} {
      clock_fit $delay $delay_cells $leaves $target $driver_slew
    }
    clock_fit $driver $driver_cells $leaves $target $driver_slew
    incr late
  }
}
utl::report "local clock trees: $late groups sped up to the target"
unset_case_analysis $scan_controls

# PROTECTION
# Timing repair may size or remove cells that a script placed, so the local trees are kept as built, and the
# H-tree's last arms are held again.
foreach net $arm_nets {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach group $groups {
  lassign $group driver leaves delay
  foreach inst [list $driver {*}$leaves {*}$delay] {
    $inst setDoNotTouch 1
  }
}
