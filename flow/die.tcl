# CORE SIZE
# The core holds the cells, the well taps and the macros at 46% utilization, 1.6 times as wide as it is high.
# Taps stand every 28 um along each row (14 um checkerboard), so they take a fixed share of the row area.
set utilization 0.46
set aspect 1.6
set die_margin 10.0
set tap_share [expr {0.46 / 28.0}]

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

set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
utl::report [format "core sizing: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area [expr {$tap_share * ($core_width * $core_height - $macro_area)}] $core_width $core_height]
