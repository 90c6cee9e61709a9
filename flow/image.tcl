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
save_image -resolution 2 $::env(IMAGE)
