source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REVISION CELLS
# Each tie cell of METAL_REVISION is fixed at the free site nearest the read logic that its LO pin drives, where
# global placement put it, with a free site on either side. A metal-only change then moves a short net from LO
# to HI on the same cell.
free_site_map
set placed 0
foreach cell [get_cells u_reg_port.u_revision*.u_tie] {
  set inst [$block findInst [get_full_name $cell]]
  set loads {}
  foreach iterm [[[$inst findITerm LO] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [[$iterm getInst] getBBox]
    }
  }
  if {![llength $loads]} {
    error "[$inst getName] drives nothing on LO"
  }
  set x [expr {double([tcl::mathop::+ {*}[lmap box $loads { $box xCenter }]]) / [llength $loads] / $dbu}]
  set y [expr {double([tcl::mathop::+ {*}[lmap box $loads { $box yCenter }]]) / [llength $loads] / $dbu}]
  free_site_place $inst $x $y FIRM 1
  set box [$inst getBBox]
  utl::report [format "revision cells: %s at (%.2f, %.2f) um, %d loads around (%.2f, %.2f) um" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [llength $loads] $x $y]
  incr placed
}
if {$placed != 4} {
  error "expected 4 revision tie cells, found $placed"
}

# HI PIN ACCESS
# A later revision moves a bit's net to its cell's HI pin, so the router must leave that pin reachable: met1
# over each HI pin is blocked while the base is routed. The flow's final report removes the blockages, and
# they are not in the routed DEF.
set met1 [[ord::get_db_tech] findLayer met1]
foreach cell [get_cells u_reg_port.u_revision*.u_tie] {
  set box [[[$block findInst [get_full_name $cell]] findITerm HI] getBBox]
  odb::dbObstruction_create $block $met1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
utl::report "revision cells: met1 blocked over the 4 HI pins until the final report"
