# PIN GEOMETRY
# Pins on the west and east edges use met3, those on the south edge met2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

proc bus_bits {bus} {
  lsort -dictionary [lmap port [get_ports $bus\[*\]] { get_full_name $port }]
}

proc place_column {names layer x y0 pitch size} {
  set y $y0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc place_line {names layer x0 y pitch size} {
  set x $x0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# LOGIC BAND
# The band lies between the south row (R0) and the north row (MX). The soft memory sits inside the band.
set soft_memory [get_full_name [get_cells u_demodulator.u_soft_memory.u_macro]]
set band_ly $core_ly
set band_uy [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq $soft_memory} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_ly [expr {max($band_ly, double([$box yMax]) / $dbu)}]
  } else {
    set band_uy [expr {min($band_uy, double([$box yMin]) / $dbu)}]
  }
}

# PIN RANGES
# From the configuration's outline file.
namespace eval :: [list source $::env(OUTLINE_TCL)]
lassign $::outline(lane_pins) lane_ly lane_uy
lassign $::outline(east_pins) east_bottom east_top

# LANES
# West edge inside the band, lane 0 southmost. Each lane clock sits between the halves of its data bus.
set lane_slot [expr {($lane_uy - $lane_ly) / 4}]
set lane_pitch 8.0
for {set lane 0} {$lane < 4} {incr lane} {
  set data [bus_bits lane_data$lane]
  set names [list lane_rst_n$lane {*}[lrange $data 0 7] lane_valid$lane lane_clk$lane lane_marker$lane {*}[lrange $data 8 15]]
  set y0 [expr {$lane_ly + ($lane + 0.5) * $lane_slot - ([llength $names] - 1) * $lane_pitch / 2}]
  place_column $names met3 $die_lx $y0 $lane_pitch {1.0 0.3}
}

# FRAME AND REGISTER PORT
# East edge below the soft memory, frame stream on top beside the demodulator.
set frame [list {*}[bus_bits frame_data] frame_valid frame_last frame_ready]
set register [list reg_req reg_write {*}[bus_bits reg_addr] {*}[bus_bits reg_wdata] {*}[bus_bits reg_rdata] reg_ack]
set east [list {*}[lreverse $register] {*}[lreverse $frame]]
set east_pitch [expr {floor(($east_top - $east_bottom) / [llength $east] / 0.68) * 0.68}]
place_column $east met3 $die_ux $east_bottom $east_pitch {1.0 0.3}

# CLOCKS, RESET AND SCAN
# South edge at the south-west corner. core_clk comes first, in the gap west of the first south-row macro,
# where the core_clk trunk starts north.
set corner [list core_clk scan_clk core_rst_n scan_mode scan_en {*}[bus_bits scan_in] {*}[bus_bits scan_out]]
place_line $corner met2 $::outline(corner_pins) $die_ly 4.6 {0.14 1.0}
