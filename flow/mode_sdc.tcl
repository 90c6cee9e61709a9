# MODE CONSTRAINTS FOR THE CHIP TOP
# The timer writes the mode's SDC as it holds it after the tree, with the port budgets' reference pins resolved,
# so that the chip top reads it without the block's scripts. The reference pins are picked from the propagated
# arrivals, so the parasitics come first.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT_SDC)
