# CLOCKS
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.36 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode switches all five clock roots to scan_clk and takes every reset from core_rst_n.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/unbrx_common.tcl

# CROSSINGS IN SHIFT
# With scan_en high every scan flop takes SCD, so no data crosses between the lane and core domains through a D
# pin in shift. scan_clk reaches the two sides of each crossing through trees of very different length (about
# 1.2 ns into a lane and 3.7 ns into the core at ss), and the hold checks that it puts on those D pins are
# false. The scan shift simulation checks the output of every flop at each shift edge on the routed netlist. In
# functional mode the crossings keep their 6.0 ns bounds, which hold buffers here would break.
set_false_path -hold -from [get_pins u_lane_rx*.entries*/CLK] -to [get_pins u_deskew.view_head*/D]
set synchronizer_inputs [get_pins {u_lane_rx*.u_write_gray_sync.stage1*/D u_lane_rx*.u_read_gray_sync.stage1*/D
  u_lane_rx*.u_lane_reset_copy.stage1*/D u_lane_rx*.u_core_reset_copy.stage1*/D u_lane_rx*.u_drop_sync.stage1*/D}]
set_false_path -hold -to $synchronizer_inputs

# PORTS
source /opt/signoff/sdc.tcl
set scan_clock_arrival [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock_arrival -max 10.0 $shift_inputs
set_input_delay {*}$scan_clock_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_clock_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_clock_arrival -min 0.0 [all_outputs]
