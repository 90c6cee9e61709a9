source /opt/signoff/sdc.tcl

# LANES
# Lane words count from the lane clock's edge at its pin, since each PHY forwards its own clock.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data$lane* lane_valid$lane lane_marker$lane"]
  set_input_delay -clock lane_clk$lane -max 17.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 2.0 $lane_inputs
}

# CORE PORTS
# Core budgets count from the mean clock arrival at the registers, which the packet processor matches.
set core_clock_arrival [at_mean_arrival core_clk]

# FRAME STREAM
set frame_outputs [get_ports {frame_data* frame_valid frame_last}]
set_output_delay {*}$core_clock_arrival -max 4.8 $frame_outputs
set_output_delay {*}$core_clock_arrival -min 0.0 $frame_outputs
set_input_delay {*}$core_clock_arrival -max 6.0 [get_ports frame_ready]
set_input_delay {*}$core_clock_arrival -min 0.0 [get_ports frame_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay {*}$core_clock_arrival -max 6.0 $register_inputs
set_input_delay {*}$core_clock_arrival -min 0.0 $register_inputs
set_output_delay {*}$core_clock_arrival -max 5.4 $register_outputs
set_output_delay {*}$core_clock_arrival -min 0.0 $register_outputs

# Address, data and write are held from two core cycles before reg_req rises until reg_ack, and the testbench
# asserts that, so their paths get two cycles for setup and keep the hold check at the launching edge.
set held_inputs [get_ports {reg_addr* reg_wdata* reg_write}]
set_multicycle_path 2 -setup -from $held_inputs
set_multicycle_path 1 -hold -from $held_inputs
