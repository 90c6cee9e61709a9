source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# CLUSTER
# Cells of one cluster and how many of each. Every input is tied low by the cluster's tie cell, but the flops'
# RESET_B, which is tied high so that the flops stay out of reset. Outputs stay open.
set spare_mix {inv_2 2 buf_2 1 nand2_2 2 nor2_2 2 nand3_1 1 nor3_1 1 nand4_1 2 nor4_1 1 a21oi_1 1 o21ai_1 1 mux2_1 1
  xor2_1 1 sdfrtp_1 2}
set spare_pitch 200.0
set spare_reach 15.0                                 ;# um from a cluster's centre to its outer cells
set clock_clearance 40.0

# CORE AND BLOCKED AREAS
# Macros with their keep-outs and the soft channel blockages take no cluster, and nor do the capture regions
# beside the macros' read pins, which are kept for the read registers.
set core [$block getCoreArea]
set core_lx [spare_microns [$core xMin]]
set core_ly [spare_microns [$core yMin]]
set core_ux [spare_microns [$core xMax]]
set core_uy [spare_microns [$core yMax]]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
    [spare_microns [$box yMax]]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
      [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
    lappend blocked [lrange [lindex $macros end] 1 end]
  }
}
set captures {}
foreach region [$block getRegions] {
  if {![string match capture_region_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend captures [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
      [spare_microns [$box yMax]]]
  }
}

proc spare_free {x y blocked core reach} {
  lassign $core core_lx core_ly core_ux core_uy
  if {$x < $core_lx + $reach || $x > $core_ux - $reach || $y < $core_ly + $reach || $y > $core_uy - $reach} {
    return 0
  }
  foreach box $blocked {
    lassign $box lx ly ux uy
    if {$x > $lx - $reach && $x < $ux + $reach && $y > $ly - $reach && $y < $uy + $reach} {
      return 0
    }
  }
  return 1
}

# BASE GRID
# About 200 um over the whole core, so that no point of the standard-cell area lies more than about 141 um
# from a cluster. A point on a macro, a keep-out or a channel is dropped. One that is too near them for a
# cluster, or on a capture region, moves to the nearest free place, up, down or across.
set columns [expr {max(1, round(($core_ux - $core_lx) / $spare_pitch))}]
set rows [expr {max(1, round(($core_uy - $core_ly) / $spare_pitch))}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {$core_lx + ($column + 0.5) * $pitch_x}] [expr {$core_ly + ($row + 0.5) * $pitch_y}]]
  }
}

# DENSE ZONE
# The read multiplexers hand the buffer's words to the detector and engine where the sample buffer's banks end
# and the FFT memory begins, and the register port's read logic and the units' control gather there, in the
# logic band between the macro rows. That zone gets a second grid on the corners of the first, from the centre
# of the last sample buffer bank of the south row to the centre of the FFT memory.
set edge_reach 100.0
set band_ly $core_ly
set band_uy $core_uy
set south_banks {}
foreach macro $macros {
  lassign $macro name macro_lx macro_ly macro_ux macro_uy
  if {$macro_ly < $core_ly + $edge_reach} {
    set band_ly [expr {max($band_ly, $macro_uy)}]
    if {[string match u_sample_buffer.* $name]} {
      lappend south_banks [list $name [expr {($macro_lx + $macro_ux) / 2}]]
    }
  }
  if {$macro_uy > $core_uy - $edge_reach} {
    set band_uy [expr {min($band_uy, $macro_ly)}]
  }
  if {$name eq "u_detector.u_fft_memory.u_macro"} {
    set dense_ux [expr {($macro_lx + $macro_ux) / 2}]
  }
}
if {![llength $south_banks] || ![info exists dense_ux]} {
  error "spare cells: no sample buffer bank in the south row or no FFT memory"
}
set dense_lx [lindex [lsort -real -index 1 $south_banks] end 1]
set dense_points 0
for {set row 1} {$row < $rows} {incr row} {
  set y [expr {$core_ly + $row * $pitch_y}]
  if {$y < $band_ly || $y > $band_uy} continue
  for {set column 1} {$column < $columns} {incr column} {
    set x [expr {$core_lx + $column * $pitch_x}]
    if {$x < $dense_lx || $x > $dense_ux} continue
    lappend points [list $x $y]
    incr dense_points
  }
}

# CLOCK CELLS
# The early clock's cells, above all the taps, where the local trees and their sinks crowd, keep 40 um of
# clearance. A point nearer than that moves straight away from the cell, or north if it stands on it.
set clock_points {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|htree|tap)_} [$inst getName]]} {
    set box [$inst getBBox]
    lappend clock_points [list [spare_microns [$box xCenter]] [spare_microns [$box yCenter]]]
  }
}
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set moved 0
set shifted 0
set dropped 0
set clusters {}
foreach point $points {
  lassign $point x y
  foreach clock_point $clock_points {
    lassign $clock_point clock_x clock_y
    set distance [expr {hypot($x - $clock_x, $y - $clock_y)}]
    if {$distance >= $clock_clearance} continue
    if {$distance < 1.0} {
      set y [expr {$clock_y + $clock_clearance}]
    } else {
      set x [expr {$clock_x + ($x - $clock_x) * $clock_clearance / $distance}]
      set y [expr {$clock_y + ($y - $clock_y) * $clock_clearance / $distance}]
    }
    incr moved
  }
  set free {}
  if {![spare_free $x $y $blocked $core_box 0.0]} {
    incr dropped
    continue
  }
  for {set step 0.0} {$step <= $spare_pitch / 2 && $free eq ""} {set step [expr {$step + 2.72}]} {
    foreach {step_x step_y} [list 0 $step 0 -$step $step 0 -$step 0] {
      if {[spare_free [expr {$x + $step_x}] [expr {$y + $step_y}] [concat $blocked $captures] $core_box \
          $spare_reach]} {
        set free [list [expr {$x + $step_x}] [expr {$y + $step_y}]]
        break
      }
    }
  }
  if {$free eq ""} {
    incr dropped
  } else {
    if {[lindex $free 0] != $x || [lindex $free 1] != $y} {
      incr shifted
    }
    lappend clusters $free
  }
}

# CAPTURE REGIONS
# The read registers of each macro stand in its capture region, at the edge of the band or beside the soft-bit
# memory. Each stretch of about one pitch along a region that no cluster reaches within 150 um gets a cluster
# of its own, just outside the region on the side away from the macro.
set capture_reach 150.0
set capture_points 0
foreach box $captures {
  lassign $box lx ly ux uy
  set samples [expr {max(1, round(($ux - $lx) / $spare_pitch))}]
  for {set sample 0} {$sample < $samples} {incr sample} {
    set x [expr {$lx + ($sample + 0.5) * ($ux - $lx) / $samples}]
    set covered 0
    foreach cluster $clusters {
      if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - ($ly + $uy) / 2) <= $capture_reach} {
        set covered 1
      }
    }
    if {$covered} continue
    foreach y [list [expr {$uy + $spare_reach + 2.72}] [expr {$ly - $spare_reach - 2.72}]] {
      if {[spare_free $x $y [concat $blocked $captures] $core_box $spare_reach]} {
        lappend clusters [list $x $y]
        incr capture_points
        break
      }
    }
  }
}

set clusters [lsort -real -index 1 [lsort -real -index 0 $clusters]]

# CLUSTERS
# Each cluster is placed and fixed on the free sites nearest its point, its tie cell first at the centre with a
# free site on either side. Repair, the tree builder and the routed stage's repair must leave the cells and the
# tie nets as they are.
free_site_map
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set cell_area 0.0
set cell_count 0
set cluster 0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %10s %10s %6s" cluster x_um y_um cells]
foreach point $clusters {
  lassign $point x y
  set name spare_$cluster
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  free_site_place $tie $x $y FIRM 1
  set cells [list $tie]
  foreach {cell count} $spare_mix {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    regsub {_[0-9]+$} $cell {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
      }
      free_site_place $inst $x $y FIRM
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cell_count [llength $cells]
  puts $report [format "%-10s %10.1f %10.1f %6d" $name $x $y [llength $cells]]
  incr cluster
}
close $report
utl::report [format "spare cells: %d clusters (%d on the dense zone's grid, %d beside capture regions, %d moved off\
  clock cells, %d moved off blocked areas, %d points dropped), %d cells, %.0f um2" $cluster $dense_points \
  $capture_points $moved $shifted $dropped $cell_count $cell_area]
