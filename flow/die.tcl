# OUTLINE
# From the configuration's outline file: the release outline was fixed at RTL freeze, and later netlists are
# measured against it and do not move it; the compact outline is held by its area cap.
namespace eval :: [list source $::env(OUTLINE_TCL)]
lassign $::outline(die) die_width die_height
set die_margin $::outline(margin)

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
utl::report [format "outline %s: core %.1f x %.1f um: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $::outline(name) $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# REVISION CELLS
# The four tie cells of METAL_REVISION stay as synthesized, because a metal-only change moves a bit's net to the
# other pin of the same cell. The flow's tie repair would put a new tie beside each load instead, so the cells
# and their nets are held before it runs.
set revision_cells [get_cells u_reg_port.u_revision*.u_tie]
if {[llength $revision_cells] != 4} {
  error "expected 4 revision tie cells, found [llength $revision_cells]"
}
foreach cell $revision_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
