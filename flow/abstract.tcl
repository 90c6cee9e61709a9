# HAND-OFF VIEWS OF ONE CORNER
# Each corner's timing model comes from a session of its own with that corner's parasitics, so that no corner's
# delays leak into another's view.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# The port budgets pick their reference pins from the propagated arrivals, so the parasitics come first, and
# again after the SDC's loads.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name unbrx_$::env(CORNER) $::env(LIBERTY)

# ABSTRACT AND CONSTRAINTS
# Written from the slow session alone: the LEF, and the SDC as the timer holds it, with the port budgets'
# reference pins resolved, so that the chip top needs none of the block's scripts.
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  write_sdc $::env(OUTPUT_SDC)
}
