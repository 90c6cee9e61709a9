# PORT BUDGETS BEHIND THE TREE
# The core ports count from the mean clock arrival at the registers, which exists only now. The SDC is read
# again for it, and every clock stays propagated.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD AT SS AND FF
repair_timing_helper

# POWER RECOVERY
# Cells on paths with more than 5% of the core period of setup slack are sized down, which takes the switched
# capacitance of the logic that has time to spare.
set recovery_margin [expr {0.05 * $::env(CORE_PERIOD_NS)}]
repair_timing -recover_power 100 -setup_margin $recovery_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# SUPPLIES
# Gate copies, tree buffers and repair cells join the supply nets by the rules of the grid script.
global_connect
