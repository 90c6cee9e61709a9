# WELL TAPS
# Rows within 10 um of a macro are cut, which keeps cells off the macro pins. The gaps left beside the macros
# are 20 um or more, so no row too short for a tap remains.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

# TAPS UNDER KEEP-OUTS
# A row that held a fixed cell during tap insertion is not cut beside the macros, and its taps there would lie
# under the macro keep-outs. No other cell can be placed there, so those taps serve nothing and are removed.
set block [ord::get_db_block]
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
