# WELL TAPS
# Rows within 10 um of a macro are cut, which keeps cells off the macro pins. The gaps left beside the macros
# are 20 um or more, so no row too short for a tap remains.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

# ROWS THROUGH MACROS
# A row that held a fixed cell during tap insertion is not cut beside the macros, and its supply rails would
# then run through the macro. Each such row is cut here at the same halo, on both sides of the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {10 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro_box $macro_boxes {
    lassign $macro_box macro_lx macro_ly macro_ux macro_uy
    if {[$row_box yMin] >= $macro_uy || [$row_box yMax] <= $macro_ly || [$row_box xMin] >= $macro_ux ||
        [$row_box xMax] <= $macro_lx} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set row_lx [$row_box xMin]
    set row_ux [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($macro_lx - $row_lx) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_lx $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_lx [expr {$row_lx + (($macro_ux - $row_lx + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_ux - $right_lx) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_lx $origin_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
    break
  }
}
puts "rows cut at macros after tap insertion: $cut"
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro_box $macro_boxes {
    lassign $macro_box macro_lx macro_ly macro_ux macro_uy
    if {[$row_box yMin] < $macro_uy && [$row_box yMax] > $macro_ly && [$row_box xMin] < $macro_ux &&
        [$row_box xMax] > $macro_lx} {
      error "row [$row getName] still runs within 10 um of a macro"
    }
  }
}

# TAPS UNDER KEEP-OUTS
# A row that held a fixed cell during tap insertion is not cut beside the macros, and its taps there would lie
# under the macro keep-outs. No other cell can be placed there, so those taps serve nothing and are removed.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "taps removed under keep-outs: $removed"
