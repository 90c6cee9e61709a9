# LANE CROSSINGS
# Every crossing below is bounded in delay alone, with its hold check removed, because the clocks are
# asynchronous. Clock groups would drop the bound as well.
foreach lane {0 1 2 3} {
  set lane_rx u_lane_rx$lane

  # Gray write pointer into the core synchronizer. Only one bit changes per word, so the bus needs only a bound
  # on its delay from source flop to first stage.
  set write_gray [get_pins $lane_rx.write_gray*/CLK]
  set write_gray_first [get_pins $lane_rx.u_write_gray_sync.stage1*/D]
  set_max_delay 6.0 -ignore_clock_latency -from $write_gray -to $write_gray_first
  set_false_path -hold -from $write_gray -to $write_gray_first

  # Gray read pointer back into the lane synchronizer, bounded like the write pointer.
  set read_gray [get_pins $lane_rx.read_gray*/CLK]
  set read_gray_first [get_pins $lane_rx.u_read_gray_sync.stage1*/D]
  set_max_delay 6.0 -ignore_clock_latency -from $read_gray -to $read_gray_first
  set_false_path -hold -from $read_gray -to $read_gray_first

  # Reset copies. The lane reset enters the core domain, and the core's view of both resets returns to the lane,
  # through two-flop synchronizers, so only the wire from the other domain to the first stage needs a bound.
  set lane_reset_first [get_pins $lane_rx.u_lane_reset_copy.stage1*/D]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to $lane_reset_first
  set_false_path -hold -from [get_clocks lane_clk$lane] -to $lane_reset_first
  set core_reset_first [get_pins $lane_rx.u_core_reset_copy.stage1*/D]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_first
  set_false_path -hold -from [get_clocks core_clk] -to $core_reset_first

  # Drop flag. A word dropped on a full buffer raises a flag for one lane cycle, which outlasts two core cycles,
  # into a two-flop synchronizer.
  set drop_first [get_pins $lane_rx.u_drop_sync.stage1*/D]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to $drop_first
  set_false_path -hold -from [get_clocks lane_clk$lane] -to $drop_first

  # Storage array read in the core domain. A word is read only behind the synchronized write pointer, two core
  # cycles after it was written, so the bound of the pointers serves it too, with time to spare.
  set entries [get_pins $lane_rx.entries*/CLK]
  set_max_delay 6.0 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
  set_false_path -hold -from $entries -to [get_clocks core_clk]
}
