# CLOCKS
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.36 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode switches all five clock roots to scan_clk and takes every reset from core_rst_n.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/unbrx_common.tcl

# PORTS
source /opt/signoff/sdc.tcl
set scan_clock_arrival [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock_arrival -max 10.0 $shift_inputs
set_input_delay {*}$scan_clock_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_clock_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_clock_arrival -min 0.0 [all_outputs]
