source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_size 8
set leaf_reach [expr {60 * $dbu}]

# Split points {iterm x y} into groups of at most size points and at most reach across (width plus height, in
# database units), cutting the longer side of their box each time. A cut follows the number of groups on either
# side, so the groups come out nearly equal.
proc clock_gate_clusters {points size reach} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups == 1 && $count > 1 && $width + $height > $reach} {
    set groups 2
  }
  if {$groups == 1} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set split [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [clock_gate_clusters [lrange $sorted 0 [expr {$split - 1}]] $size $reach] \
    [clock_gate_clusters [lrange $sorted $split end] $size $reach]
}

# RTL CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no clock gates found"
}

# LEAF COPIES
# Each gate of the RTL serves a whole unit. It gets one copy for each cluster of its flops, placed at the
# cluster's centre, so that a gate sits at leaf level in place of a leaf buffer. The copies share the original's
# clock, enable and test enable nets, and the original serves the first cluster.
# A cluster holds at most 8 flops within 60 um, not 16, because sdlclkp_4 is the strongest gate of the kit. With
# 12 flops within 80 um its slew reached 175 ps at typical, over the clock pin limit of 150 ps.
free_site_map
set report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $report [format "%-36s %6s %7s %8s %8s %12s" gate flops copies smallest largest farthest_um]
set copies 0
foreach gate $gates {
  set name [$gate getName]
  set master [$gate getMaster]
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set output_net [[$gate findITerm GCLK] getNet]

  set points {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$sink getBBox]
    }
    lappend points [list $iterm [$box xCenter] [$box yCenter]]
  }
  set clusters [clock_gate_clusters $points $leaf_size $leaf_reach]

  set sizes {}
  set farthest 0
  set index 0
  foreach cluster $clusters {
    set center_x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
    if {$index == 0} {
      set leaf $gate
      set leaf_net $output_net
    } else {
      set leaf [odb::dbInst_create $block $master ${name}_leaf_$index]
      set leaf_net [odb::dbNet_create $block ${name}_leaf_${index}_out]
      $leaf_net setSigType CLOCK
      [$leaf findITerm CLK] connect $clock_net
      [$leaf findITerm GATE] connect $enable_net
      [$leaf findITerm SCE] connect $test_net
      [$leaf findITerm GCLK] connect $leaf_net
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr copies
    }
    free_site_place $leaf [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] PLACED
    if {$index > 0} {
      set groups [lsort -unique [lmap point $cluster { [[lindex $point 0] getInst] getGroup }]]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $leaf
      }
    }
    foreach point $cluster {
      lassign $point iterm x y
      set farthest [expr {max($farthest, abs($x - $center_x) + abs($y - $center_y))}]
    }
    lappend sizes [llength $cluster]
    incr index
  }
  puts $report [format "%-36s %6d %7d %8d %8d %12.1f" $name [llength $points] [llength $clusters] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [expr {double($farthest) / $dbu}]]
}
close $report
utl::report "clock gates: [llength $gates] gates of the RTL, $copies copies at leaf level"
