# THE LAYOUT FLOW'S CONSTRAINTS, for every grade. The grade's SDC (constraints/unbrx_flow.sdc or
# unbrx_fast_flow.sdc) sets core_clk_period before it sources this file.

# CLOCKS
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 38.14 [get_ports lane_clk$lane]
}
set lane_clocks [get_clocks lane_clk*]
set_clock_uncertainty -setup 1.0 $lane_clocks
set_clock_uncertainty -hold 0.05 $lane_clocks

create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.36 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODES
# scan_mode and scan_en stay free, so that repair sees functional and shift paths in one pass. The five clock
# multiplexers pass either scan_clk or the functional clocks, never both, so scan_clk is exclusive with them.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk lane_clk*}]

source constraints/unbrx_common.tcl
source constraints/unbrx_ports.tcl
source constraints/unbrx_crossings.tcl

# CROSSINGS IN SHIFT
# With scan_en high every scan flop takes SCD, so no data crosses between the lane and core domains through a D
# pin in shift, and the hold checks that scan_clk puts on those D pins are false, as in the shift SDC. scan_clk
# reaches the lane side about 2.4 ns ahead of the core side at ss, so repair would otherwise fill these paths
# with delay cells (1.7 ns on a lane reset copy) that eat into their functional 6.0 ns bounds. The scan shift
# simulation checks the output of every flop at each shift edge on the routed netlist.
set_false_path -hold -from [get_pins u_lane_rx*.entries*/CLK] -to [get_pins u_deskew.view_head*/D]
set synchronizer_inputs [get_pins {u_lane_rx*.u_write_gray_sync.stage1*/D u_lane_rx*.u_read_gray_sync.stage1*/D
  u_lane_rx*.u_lane_reset_copy.stage1*/D u_lane_rx*.u_core_reset_copy.stage1*/D u_lane_rx*.u_drop_sync.stage1*/D}]
set_false_path -hold -from [get_clocks scan_clk] -to $synchronizer_inputs

# SCAN PORTS
# Scan ports are timed for shift alone here. Functional mode holds them constant.
set scan_clock_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock_arrival -max 10.0 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$scan_clock_arrival -min 0.0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$scan_clock_arrival -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock_arrival -min 0.0 [get_ports scan_out*]

# CORE PORTS IN SHIFT
# In shift the tester also drives and samples the register port and the frame stream on scan_clk, against the
# mean arrival of all its registers. The early lane trees pull that mean ahead of the core registers, so these
# ports have less hold slack in shift than on core_clk. Their shift minimum delays are added beside the
# functional budgets so that hold repair sees both. The maximum delays are left out because shift setup on these
# ports has 40 ns to spare, and with them synthesis gave a different netlist. The lane ports need none, because
# their registers sit on the early lane trees.
set core_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* frame_ready}]
set core_outputs [get_ports {reg_rdata* reg_ack frame_data* frame_valid frame_last}]
set_input_delay {*}$scan_clock_arrival -min 0.0 -add_delay $core_inputs
set_output_delay {*}$scan_clock_arrival -min 0.0 -add_delay $core_outputs

# RESET PINS
# core_rst_n also feeds every reset directly in scan mode, where the tester drives it on scan_clk, so it is
# timed on scan_clk here. The lane reset pins are asynchronous and reach only their synchronizers, so those
# paths are bounded in delay alone.
set_input_delay {*}$scan_clock_arrival -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$scan_clock_arrival -min 0.0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}
set lane_reset_ports [get_ports lane_rst_n*]
set lane_reset_synchronizers [get_cells u_clock_reset.u_lane_reset_sync*.stage*]
set_max_delay 6.0 -ignore_clock_latency -from $lane_reset_ports -to $lane_reset_synchronizers
set_false_path -hold -from $lane_reset_ports -to $lane_reset_synchronizers
