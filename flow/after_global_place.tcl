# CORE CLOCK TAPS, REVISION CELLS AND SCAN CHAINS
set flow_dir [file dirname [info script]]
source $flow_dir/clock_taps.tcl
source $flow_dir/revision_cells.tcl
source $flow_dir/scan_stitch.tcl

# SUPPLIES
# Cells made by these scripts join the supply nets by the rules of the grid script.
global_connect
