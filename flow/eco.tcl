# ROUTED DATABASE
# The database before the ECO is kept, so that the stage can be judged against it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# ROUTED PARASITICS
# Each corner is extracted from the router's wires with the kit's rules for it, max for slow and min for fast,
# and the SDC is read again ahead of the SPEF, whose loads it would otherwise override.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 routed
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
utl::report [format "eco: routed setup %.3f ns, hold %.3f ns before repair" $setup_before $hold_before]

# SNAPSHOT
# Cells and pins as routed, to find the nets that the changes below touch. After the changes, every net whose
# pins change, or whose cells move or change size, loses its wires and is routed again, with the rest of the
# routing kept.
proc eco_snapshot {} {
  upvar #0 cell_before cell_before pins_before pins_before
  set block [ord::get_db_block]
  array unset cell_before
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  array unset pins_before
  foreach net [$block getNets] {
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  }
}

proc eco_route_touched {} {
  upvar #0 cell_before cell_before pins_before pins_before
  set block [ord::get_db_block]
  array set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists cell_before([$inst getName])] || $cell_before([$inst getName]) ne $now} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set touched([[$iterm getNet] getName]) [$iterm getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
    if {![info exists pins_before([$net getName])] || $pins_before([$net getName]) ne $pins} {
      set touched([$net getName]) $net
    }
  }
  foreach {name net} [array get touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "eco: [array size touched] nets routed again"
  global_route -end_incremental
  if {[array size touched] == 0} {
    return 0
  }
  detailed_route {*}$::all_args

  # Rerouted nets can break the antenna rules again.
  if {[repair_antennas]} {
    detailed_route {*}$::all_args
  }
  return [array size touched]
}

global cell_before pins_before
set block [ord::get_db_block]
eco_snapshot
global_route -start_incremental

# CLOCK BALANCE ON THE ROUTED WIRES
# The local trees were balanced on placement estimates, and the routed wires move their groups apart by up to
# 0.4 ns at ss. Each early group of a tap driver is slowed again towards the latest register of the core clock,
# by the sizes of its delay cell and driver alone, so that no new net appears.
source [file join [file dirname [info script]] clock_fit.tcl]
set driver_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_16}
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkbuf_2}
set scan_controls [get_ports {scan_mode scan_en}]
set_case_analysis 0 $scan_controls
set block [ord::get_db_block]
set tree_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_tap_[0-9]+(_[0-9]+)?$} [$inst getName]]} continue
  # The antenna repair can hang a load cell with an open output on a tap net. It drives no register, so it is no
  # leaf of the group.
  set leaves [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set leaf [$iterm getInst]
    if {[$leaf findITerm GCLK] eq "NULL" && [$leaf findITerm X] eq "NULL"} continue
    set leaf
  }]
  if {[llength $leaves]} {
    lappend tree_groups [list $inst $leaves [$block findInst [$inst getName]_delay]]
  }
}
proc eco_group_latest {leaves} {
  tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]
}
set latest_groups [lmap group $tree_groups { eco_group_latest [lindex $group 1] }]
set target [tcl::mathfunc::max {*}$latest_groups]
set spread_before [expr {$target - [tcl::mathfunc::min {*}$latest_groups]}]
set resized 0
foreach group $tree_groups latest $latest_groups {
  lassign $group driver leaves delay
  if {$latest >= $target - 0.03} continue
  foreach cell [list $delay $driver] cells [list $delay_cells $driver_cells] {
    if {$cell eq "NULL"} continue
    $cell setDoNotTouch 0
    clock_fit $cell $cells $leaves $target 0.50
    $cell setDoNotTouch 1
  }
  incr resized
}
set latest_groups [lmap group $tree_groups { eco_group_latest [lindex $group 1] }]
utl::report [format "eco: %d of %d clock groups resized, group spread %.3f ns before and %.3f ns after, latest %.3f ns" \
  $resized [llength $tree_groups] $spread_before \
  [expr {[tcl::mathfunc::max {*}$latest_groups] - [tcl::mathfunc::min {*}$latest_groups]}] \
  [tcl::mathfunc::max {*}$latest_groups]]
unset_case_analysis $scan_controls

# REPAIR
# Slew and capacitance are repaired first, on the extracted wires, where the SRAM read pins' own limits show.
# Only ends that fail are repaired for timing.
set setup_margin 0.05
set hold_margin 0.05
set slew_margin 10
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# PORT HOLD
# The chip top times the block flat, where hold reads a few picoseconds worse than in the block, and sign-off's
# own extraction reads the port paths up to 0.03 ns below this session's. Paths from inputs and to outputs are
# therefore repaired to a wider margin, in a pass that sets the hold checks between registers aside.
set port_hold_margin 0.10
set registers [all_registers]
set_false_path -hold -from $registers -to $registers
repair_timing -hold -hold_margin $port_hold_margin
unset_path_exceptions -hold -from $registers -to $registers

# A hold buffer on a long net can break the slew limit (0.88 ns into a register port flop in the first clean
# sign-off), so slew is repaired once more, and hold again after it. Sign-off's own extraction read a scan output
# net's slew 6% above this session's, so slew and capacitance keep a 10% margin.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# CLOCK CELLS NEAR THEIR PLACE
# A delay cell or tap driver that the balance above made wider can find no room where it stood in full rows,
# and legalization then pushes it along the row: one delay cell of the compact outline went 132 um from its
# tap, and the wires there and back put 0.2 ns on its group. A cell of the local trees that moved more than
# 25 um goes back to the free site nearest its place before the ECO, at its new size. The release outline's
# largest move was 19.8 um, so it has none.
set clock_move_limit [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
set clock_moved {}
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]] || ![info exists cell_before([$inst getName])]} continue
  lassign $cell_before([$inst getName]) old_master old_x old_y
  lassign [$inst getLocation] new_x new_y
  if {abs($new_x - $old_x) + abs($new_y - $old_y) > $clock_move_limit} {
    lappend clock_moved [list $inst $old_x $old_y [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]
  }
}
if {[llength $clock_moved]} {
  source [file join [file dirname [info script]] free_sites.tcl]
  free_site_map
  set dbu [$block getDbUnitsPerMicron]
  foreach moved $clock_moved {
    lassign $moved inst old_x old_y distance
    set master [$inst getMaster]
    free_site_place $inst [expr {double($old_x + [$master getWidth] / 2) / $dbu}] \
      [expr {double($old_y + [$master getHeight] / 2) / $dbu}] PLACED
    lassign [$inst getLocation] back_x back_y
    utl::report [format "eco: %s moved %.1f um by legalization, now %.1f um from its place" [$inst getName] \
      [expr {double($distance) / $dbu}] [expr {double(abs($back_x - $old_x) + abs($back_y - $old_y)) / $dbu}]]
  }
}

eco_route_touched

# SLEW ON THE NEW WIRES
# The repair above sizes on the wires of the moment, and legalization in full rows can then move a new buffer far
# from its place: in the compact outline a chain of two slew buffers reached 0.82 ns at ss against 0.75 ns once
# routed. The routed wires are extracted again and repaired with the same 10% margin, and the touched nets are
# routed again, until a pass changes nothing, twice at most.
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
  utl::report [format "eco: pass %d on the routed wires, %d slew and %d capacitance violations" $pass \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  eco_snapshot
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  detailed_placement
  if {[eco_route_touched] == 0} break
}
global_connect
