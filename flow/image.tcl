foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Without a window the display controls do nothing, so the supply straps and their pins, which would hide
# the cells, are taken out of this session's copy of the layout. Cells show from about 2 um a pixel.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach terminal [$net getBTerms] {
    foreach pin [$terminal getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
# SPARE CLUSTERS
# Each spare cluster is marked by its outline, widened by 10 um so that it shows at the picture's scale, as a
# met5 obstruction, which the picture draws above the cells now that the straps are gone.
set block [ord::get_db_block]
set marker_layer [[[ord::get_db] getTech] findLayer met5]
array unset cluster_box
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[info exists cluster_box($cluster)]} {
    lassign $cluster_box($cluster) lx ly ux uy
    set cluster_box($cluster) [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  } else {
    set cluster_box($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
foreach {cluster box} [array get cluster_box] {
  lassign $box lx ly ux uy
  odb::dbObstruction_create $block $marker_layer [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] \
    [expr {$uy + $margin}]
}

save_image -resolution 2 $::env(IMAGE)
