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

# REPAIR
# Only failing ends are repaired. Every net whose pins change, or whose cells move or change size, loses its
# wires and is routed again, with the rest of the routing kept.
set setup_margin 0.05
set hold_margin 0.05
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
  set block [ord::get_db_block]
  array unset cell_before
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  array unset pins_before
  foreach net [$block getNets] {
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  array unset touched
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
  detailed_route {*}$::all_args

  # Rerouted nets can break the antenna rules again.
  if {[repair_antennas]} {
    detailed_route {*}$::all_args
  }
  global_connect
}
