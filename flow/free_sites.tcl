# FREE SITES
# A cell placed by script goes on the row site nearest the point asked for (its centre, in microns) that no
# placed cell, macro or hard blockage holds. The map of taken sites is read once and then kept up to date here.
proc free_site_map {} {
  global free_rows free_taken
  set free_rows {}
  array unset free_taken
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend free_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend free_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row $free_rows {
      lassign $row row_lx row_ly row_ux row_uy
      if {$row_ly < [$box yMax] && $row_uy > [$box yMin] && $row_lx < [$box xMax] && $row_ux > [$box xMin]} {
        lappend free_taken($row_ly) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# A tie cell asks for a padding of one site: the sites on either side must be free as well, and they are kept
# free as hard blockages, since the legalizer pads the cells that it moves but not those that are fixed.
proc free_site_place {inst x y status {padding 0}} {
  global free_rows free_taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[$inst getMaster] getSite] getWidth]
  set pad [expr {$padding * $site_width}]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
  set want_x [expr {round($x * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  set window [expr {100 * $dbu}]
  set best {}
  foreach row $free_rows {
    lassign $row row_lx row_ly row_ux row_uy orient site
    set distance_y [expr {abs(($row_ly + $row_uy) / 2 - $want_y)}]
    if {$distance_y > $window || $want_x + $width < $row_lx - $window || $want_x > $row_ux + $window} continue
    set near {}
    if {[info exists free_taken($row_ly)]} {
      foreach span $free_taken($row_ly) {
        if {abs([lindex $span 0] - $want_x) < 2 * $window} {
          lappend near $span
        }
      }
    }
    set candidates [list [expr {$row_lx + round(double($want_x - $row_lx) / $site) * $site}] $row_lx \
      [expr {$row_lx + int(($row_ux - $row_lx - $width) / $site) * $site}]]
    foreach span $near {
      lassign $span left right
      lappend candidates [expr {$row_lx + int(floor(double($left - $width - $row_lx) / $site)) * $site}]
      lappend candidates [expr {$row_lx + int(ceil(double($right - $row_lx) / $site)) * $site}]
    }
    foreach candidate $candidates {
      if {$candidate < $row_lx || $candidate + $width > $row_ux || abs($candidate - $want_x) > $window} continue
      set cost [expr {abs($candidate - $want_x) + $distance_y}]
      if {$best ne "" && $cost >= [lindex $best 3]} continue
      set free 1
      foreach span $near {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $candidate $row_ly $orient $cost]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] within 100 um of ($x, $y)"
  }
  lassign $best location_x location_y orient
  $inst setOrient $orient
  $inst setLocation [expr {$location_x + $pad}] $location_y
  $inst setPlacementStatus $status
  lappend free_taken($location_y) [list $location_x [expr {$location_x + $width}]]
  if {$pad > 0} {
    set height [[$inst getMaster] getHeight]
    odb::dbBlockage_create $block $location_x $location_y [expr {$location_x + $pad}] [expr {$location_y + $height}]
    odb::dbBlockage_create $block [expr {$location_x + $width - $pad}] $location_y [expr {$location_x + $width}] \
      [expr {$location_y + $height}]
  }
}
