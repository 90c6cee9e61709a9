# ANTENNAS
# The SRAM inputs carry an antenna gate area only in the run-time LEF copies, so the repair sees them. The
# ratio margin leaves room for the detailed router's changes to the wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# SUPPLIES
global_connect
