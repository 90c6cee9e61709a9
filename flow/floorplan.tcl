# OUTLINE
# The macro positions come from the configuration's outline file. Each is checked against the grid rules:
# macros on the site grid, and SRAM top edges 0.8 um above a multiple of 6.9 um, where the router reaches
# their top pins without overflow. Channels between macros and the gap to the core edge, which leave room for
# the pins on all four sides, are held by the floorplan check.
namespace eval :: [list source $::env(OUTLINE_TCL)]
set top_pitch 6.9
set top_offset 0.8
set site_width 0.46

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
utl::report [format "outline %s: core %.2f to %.2f x %.2f to %.2f um" $::outline(name) $core_lx $core_ux $core_ly $core_uy]

proc on_grid {value pitch offset} {
  set steps [expr {($value - $offset) / $pitch}]
  expr {abs($steps - round($steps)) < 1e-6}
}

# MACROS BY ROLE
# The south row is R0, so that the read ports (north pins) face the logic band; the north row is MX, so that
# they face south into it. The soft-bit memory is MX at the band's east end. Rows run west to east in the
# order listed.
set soft_memory [get_full_name [get_cells u_demodulator.u_soft_memory.u_macro]]
set south_row {}
set north_row {}
foreach {pattern x y orient} $::outline(macros) {
  set name [get_full_name [get_cells $pattern]]
  set master [[$block findInst $name] getMaster]
  set top [expr {$y + double([$master getHeight]) / $dbu}]
  if {![on_grid $x $site_width 0.0] || ![on_grid $top $top_pitch $top_offset]} {
    error [format "outline: %s at (%.2f, %.2f) is off the site grid or its top edge %.2f is off the %.1f um grid" \
      $name $x $y $top $top_pitch]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  if {$name eq $soft_memory} continue
  if {$orient eq "R0"} {
    lappend south_row $name
  } else {
    lappend north_row $name
  }
}
set context_memory [get_full_name [get_cells u_engine.u_context_memory.u_macro]]

# CHANNEL BLOCKAGES
# The placer would fill the channels between macros with logic, whose wires then crowd the channel mouths.
# Soft blockages keep global placement out, and still let repair buffers in.
proc block_channels {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set x1 [expr {double([$left_box xMax]) / $dbu}]
    set x2 [expr {double([$right_box xMin]) / $dbu}]
    set y1 [expr {double(max([$left_box yMin], [$right_box yMin])) / $dbu}]
    set y2 [expr {double(min([$left_box yMax], [$right_box yMax])) / $dbu}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
block_channels $south_row
block_channels $north_row

# The channel between the soft-bit and context memories is blocked as far as the outline says: up to the
# context memory where the memories overlap only in part and its capture region has rows beside the channel,
# and up to that region's foot where they overlap over the whole region.
set context_box [[$block findInst $context_memory] getBBox]
set soft_box [[$block findInst $soft_memory] getBBox]
create_blockage -soft -region [list [expr {double([$soft_box xMin]) / $dbu}] [expr {double([$soft_box yMax]) / $dbu}] \
  [expr {double([$context_box xMax]) / $dbu}] [expr {double([$context_box yMin]) / $dbu - $::outline(channel_free)}]]

# MACRO KEEP-OUTS
# Tap insertion cuts the rows beside each macro, but not a row that already holds a fixed cell, so a hard
# blockage of 10 um around every macro keeps cells off its pins in every row.
set keep_out 10.0
foreach name [list {*}$south_row {*}$north_row $soft_memory] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $keep_out}] [expr {double([$box yMin]) / $dbu - $keep_out}] \
    [expr {double([$box xMax]) / $dbu + $keep_out}] [expr {double([$box yMax]) / $dbu + $keep_out}]]
}

source [file join [file dirname [info script]] pins.tcl]

# RESET SYNCHRONIZERS
# The placer pulls each synchronizer to its reset pin, since its output net spans the whole domain anyway.
# They are fixed where both sides of the reset stay short instead. The core one sits a quarter of the way
# east, in the middle of the band, which leaves about 2 mm from core_rst_n (6 ns bound) and 3 mm to the
# farthest core register (one cycle of recovery). Each lane one sits beside its lane's pins. The two flops of a
# synchronizer stand 20 um apart, which leaves room for the wider scan flops and their padding.
proc place_register {pattern x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 2.72
  set site_width 0.46
  set core [$block getCoreArea]
  set row_y [expr {double([$core yMin]) / $dbu + round(($y - double([$core yMin]) / $dbu) / $row_height) * $row_height}]
  foreach cell [get_cells $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    set site_x [expr {round($x / $site_width) * $site_width}]
    $inst setOrient [expr {round(($row_y - double([$core yMin]) / $dbu) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + 20.0}]
  }
}

place_register u_clock_reset.u_core_reset_sync.stage* [expr {$core_lx + ($core_ux - $core_lx) / 4}] [expr {($band_ly + $band_uy) / 2}]
for {set lane 0} {$lane < 4} {incr lane} {
  set clock_pin [lindex [[$block findBTerm lane_clk$lane] getBPins] 0]
  set pin_y [expr {double([[$clock_pin getBBox] yMin]) / $dbu}]
  place_register u_clock_reset.u_lane_reset_sync$lane.stage* [expr {$core_lx + 40.0}] $pin_y
}

# LANE REGIONS
# No region may overlap another, because the legalizer and the placement check give each site to one region
# alone. The lane and deskew regions therefore stop short of the capture regions along the macro rows, which
# reach 40 um into the band.
set capture_reach 40.0
# Both sides of each elastic buffer and its synchronizers stay in one region beside the lane's pins, so that
# the Gray buses and reset copies stay short. Only the lane's own registers belong to the region, and other
# cells may still enter it.
for {set lane 0} {$lane < 4} {incr lane} {
  set clock_pin [lindex [[$block findBTerm lane_clk$lane] getBPins] 0]
  set pin_y [expr {double([[$clock_pin getBBox] yMin]) / $dbu}]
  set half_height [expr {($band_uy - $band_ly) / 8 - 5.0}]
  set region_ly [expr {max($pin_y - $half_height, $band_ly + $capture_reach + 5.0)}]
  set region_uy [expr {min($pin_y + $half_height, $band_uy - $capture_reach - 5.0)}]
  set region [odb::dbRegion_create $block lane_region$lane]
  odb::dbBox_create $region [expr {round(($core_lx + 20.0) * $dbu)}] [expr {round($region_ly * $dbu)}] \
    [expr {round(($core_lx + 320.0) * $dbu)}] [expr {round($region_uy * $dbu)}]
  set group [odb::dbGroup_create $region lane_group$lane]
  foreach cell [get_cells u_lane_rx$lane.*] {
    $group addInst [$block findInst [get_full_name $cell]]
  }

  # The deskew's copy of this lane's head word is the far end of the storage array's 6 ns bound, so it sits
  # in the lane's region too.
  for {set bit 0} {$bit < 17} {incr bit} {
    foreach cell [get_cells "u_deskew.view_head\\\[[expr {17 * $lane + $bit}]\\\]*"] {
      $group addInst [$block findInst [get_full_name $cell]]
    }
  }
}

# DESKEW REGION
# The deskew reads every lane's storage array in the core domain under the 6 ns crossing bound, so its
# registers stay in a strip just east of the lane regions, over the height of the band.
set region [odb::dbRegion_create $block deskew_region]
odb::dbBox_create $region [expr {round(($core_lx + 330.0) * $dbu)}] \
  [expr {round(($band_ly + $capture_reach + 5.0) * $dbu)}] [expr {round(($core_lx + 730.0) * $dbu)}] \
  [expr {round(($band_uy - $capture_reach - 5.0) * $dbu)}]
set group [odb::dbGroup_create $region deskew_group]
foreach cell [get_cells u_deskew.*] {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

# CAPTURE REGIONS
# Read data leaves a macro after the falling edge, so each read port ends in a capture register that must
# sit beside the macro's read pins (north edge in R0, south edge in MX), just past the cut rows.
foreach name [list {*}$south_row {*}$north_row $soft_memory] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMax] + round(10.0 * $dbu)}]
    set y2 [expr {[$box yMax] + round($capture_reach * $dbu)}]
  } else {
    set y1 [expr {[$box yMin] - round($capture_reach * $dbu)}]
    set y2 [expr {[$box yMin] - round(10.0 * $dbu)}]
  }
  set wrapper [string range $name 0 end-[string length .u_macro]]
  set region [odb::dbRegion_create $block capture_region_[string map {. _} $wrapper]]
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set group [odb::dbGroup_create $region capture_group_[string map {. _} $wrapper]]
  foreach cell [get_cells $wrapper.read_data*] {
    $group addInst [$block findInst [get_full_name $cell]]
  }
}
