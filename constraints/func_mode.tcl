# FUNCTIONAL MODE, for every grade. The grade's SDC (constraints/unbrx_func.sdc or unbrx_fast_func.sdc) sets
# core_clk_period before it sources this file.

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

# MODE
# Functional mode holds scan off, which also takes scan_clk off every clock multiplexer.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/unbrx_common.tcl
source constraints/unbrx_ports.tcl
source constraints/unbrx_crossings.tcl

# SCAN PORTS
# In functional mode each scan port gets half the period of its chain's clock. Chains 0 to 3 hold lanes 0 to 3,
# the other chains and the control pins belong to the core domain. scan_clk is a plain input here, which the
# clock multiplexers block.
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

# RESET PINS
# Resets are asserted asynchronously and released through the reset synchronizers, which are all that the pins
# reach in this mode. Each pin gets a zero delay on its own domain's clock, so that every input is clocked,
# and its path into the synchronizer a bound in delay alone like the crossings.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}
set reset_synchronizers [get_cells u_clock_reset.u_*reset_sync*.stage*]
set reset_ports [get_ports {core_rst_n lane_rst_n*}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
set_false_path -hold -from $reset_ports -to $reset_synchronizers
