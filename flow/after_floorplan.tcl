# SCAN FLOPS AND EARLY CLOCK
# After the swap the timer warns that constraints naming the old flops are dropped. That holds for this step
# alone: the next step reads the SDC again, and the names are unchanged.
set flow_dir [file dirname [info script]]
source $flow_dir/scan_swap.tcl
source $flow_dir/clock_trunk.tcl
source $flow_dir/clock_taps.tcl
source $flow_dir/clock_report.tcl

# SPARE CELLS
# Placed and fixed ahead of global placement, like the early clock, so that the logic is placed around them.
source $flow_dir/spares.tcl

# SUPPLIES
# Cells made by these scripts join the supply nets by the rules of the grid script.
global_connect
