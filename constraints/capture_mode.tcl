# SCAN CAPTURE MODE, for every grade. The grade's SDC (constraints/unbrx_capture.sdc or unbrx_fast_capture.sdc)
# sets core_clk_period before it sources this file.

# CLOCKS
# Capture pulses one functional clock at a time, so each domain is timed on its own clock as in functional mode.
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 38.14 [get_ports lane_clk$lane]
}
set lane_clocks [get_clocks lane_clk*]
set_clock_uncertainty -setup 1.0 $lane_clocks
set_clock_uncertainty -hold 0.05 $lane_clocks

# MODE
# Capture keeps scan_mode high with scan_en low, so the functional clocks are selected and every domain's reset
# comes straight from core_rst_n, which the tester holds inactive through shift and capture.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]

source constraints/unbrx_common.tcl
source constraints/unbrx_ports.tcl
source constraints/unbrx_crossings.tcl

# SCAN PORTS
# The scan inputs and outputs keep their functional budgets, half the period of their chain's clock.
foreach lane {0 1 2 3} {
  set lane_clock_arrival [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$lane_clock_arrival -max 19.07 [get_ports scan_in\[$lane\]]
  set_input_delay {*}$lane_clock_arrival -min 0.0 [get_ports scan_in\[$lane\]]
  set_output_delay {*}$lane_clock_arrival -max 19.07 [get_ports scan_out\[$lane\]]
  set_output_delay {*}$lane_clock_arrival -min 0.0 [get_ports scan_out\[$lane\]]
}
set core_chains {4 5 6 7 8 9 10 11}
set scan_inputs [get_ports [list scan_clk scan_en scan_mode {*}[lmap chain $core_chains { string cat scan_in\[ $chain \] }]]]
set scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$core_clock_arrival -max [expr {$core_clk_period / 2.0}] $scan_inputs
set_input_delay {*}$core_clock_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_clock_arrival -max [expr {$core_clk_period / 2.0}] $scan_outputs
set_output_delay {*}$core_clock_arrival -min 0.0 $scan_outputs

# LANE PORTS
# The tester times the lanes against the lane clock's mean arrival in capture, as it does the core ports, so the
# functional pin budgets are given again from that reference. The lane reset pins are masked in scan mode and
# reach nothing; they keep the lanes' budget so that no input is left unclocked.
foreach lane {0 1 2 3} {
  set lane_clock_arrival [at_mean_arrival lane_clk$lane]
  set lane_inputs [get_ports [list lane_data$lane* lane_valid$lane lane_marker$lane lane_rst_n$lane]]
  set_input_delay {*}$lane_clock_arrival -max 17.0 $lane_inputs
  set_input_delay {*}$lane_clock_arrival -min 2.0 $lane_inputs
}
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
