# CLOCKS
create_clock -name core_clk -period 12.0 [get_ports core_clk]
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

# STORAGE ARRAY READS IN SHIFT
# With scan_en high every scan flop takes SCD, so the lane storage arrays never reach the deskew's head
# registers through D, and the hold check that scan_clk puts on those reads is false. The scan shift simulation
# checks the output of every flop at each shift edge on the routed netlist. In functional mode the reads keep
# their 6.0 ns bound, which hold buffers here would break.
set_false_path -hold -from [get_pins u_lane_rx*.entries*/CLK] -to [get_pins u_deskew.view_head*/D]

# SCAN PORTS
# Scan ports are timed for shift alone here. Functional mode holds them constant.
set scan_clock_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock_arrival -max 10.0 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$scan_clock_arrival -min 0.0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$scan_clock_arrival -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock_arrival -min 0.0 [get_ports scan_out*]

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
