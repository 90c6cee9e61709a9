# TIE CELL SPACERS
# The fill step ignores the conb_1 padding, and decap beside a tie cell risks npc.2 as other cells do. Every free
# site next to a tie cell therefore takes a plain fill_1 first, and the decap and fill go round it. The one-site
# hard blockages that kept those sites free beside the fixed tie cells are removed first, because no cell may
# stand on a blocked site and an empty site would leave a gap in the wells.
set block [ord::get_db_block]
set spacer_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_width [$spacer_master getWidth]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box dx] == $site_width && [$box dy] == [$spacer_master getHeight]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
array unset taken
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
}
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach spacer_x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
    set inside 0
    foreach row $rows {
      lassign $row row_lx row_ly row_ux
      if {$row_ly == [$box yMin] && $spacer_x >= $row_lx && $spacer_x + $site_width <= $row_ux} {
        set inside 1
      }
    }
    set free $inside
    foreach span $taken([$box yMin]) {
      if {$spacer_x < [lindex $span 1] && $spacer_x + $site_width > [lindex $span 0]} {
        set free 0
      }
    }
    if {!$free} continue
    set spacer [odb::dbInst_create $block $spacer_master tie_spacer_$spacers]
    $spacer setOrient [$inst getOrient]
    $spacer setLocation $spacer_x [$box yMin]
    $spacer setPlacementStatus PLACED
    lappend taken([$box yMin]) [list $spacer_x [expr {$spacer_x + $site_width}]]
    incr spacers
  }
}
utl::report "fill: $spacers fill_1 spacers beside tie cells, $removed padding blockages removed"
