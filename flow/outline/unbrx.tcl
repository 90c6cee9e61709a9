# RELEASE OUTLINE (unbrx)
# The outline's figures, which the layout scripts read. They are those of the frozen netlist at 46%
# utilization and 1.6:1, fixed at RTL freeze; the derivation is in the plan, section "Floorplan". All figures
# are in microns.

# DIE
# The flow snaps the core's lower-left corner to (10.12, 10.88) and its upper-right corner down to the site
# and row grid: 7,039 sites and 743 rows.
set outline(name) unbrx
set outline(die) {3258.40 2046.40}
set outline(margin) 10.0

# MACROS
# Lower-left corner and orientation of each macro. The rows keep 30 um to the core edge and 60 um channels,
# each top edge lies 0.8 um above a multiple of 6.9 um, and the soft-bit memory stands at the band's east end,
# one 60 um channel below the context memory.
set outline(macros) {
  u_sample_buffer.u_bank0.u_macro    40.02   46.56 R0
  u_sample_buffer.u_bank1.u_macro   783.38   46.56 R0
  u_sample_buffer.u_bank2.u_macro  1526.28   46.56 R0
  u_detector.u_fft_memory.u_macro  2269.64   46.56 R0
  u_sample_buffer.u_bank3.u_macro    40.02 1585.26 MX
  u_sample_buffer.u_bank4.u_macro   783.38 1585.26 MX
  u_sample_buffer.u_bank5.u_macro  1526.28 1585.26 MX
  u_engine.u_context_memory.u_macro 2269.64 1604.30 MX
  u_demodulator.u_soft_memory.u_macro 2535.06 1122.96 MX
}

# PINS
# Lanes on the west edge over the logic band, from the south row's top to the north row's foot; frame and
# register ports on the east edge from 30 um above the core's foot to 30 um below the soft-bit memory; clock,
# reset and scan pins on the south edge from 15 um east of the core's west edge.
set outline(lane_pins) {463.10 1585.26}
set outline(east_pins) {40.88 1092.96}
set outline(corner_pins) 25.12

# CLOCK TAPS
# The H-tree's five arms as shares of the core width (x) and the band height (y), and any node that the
# outline places itself, as {level index x y}. A node that falls on a macro moves out of it; the branch
# below a node is built from its place.
set outline(clock_arms) {{0.25 0} {0.125 0} {0 0.25} {0.0625 0} {0 0.125}}
set outline(clock_nodes) {}

# SOFT CHANNEL
# The channel between the soft-bit and context memories is blocked to global placement up to this distance
# below the context memory. The memories overlap only over the soft-bit memory's width, so the context
# memory's capture region keeps rows west of the channel, and the whole channel is blocked.
set outline(channel_free) 0.0

# UTILIZATION
# Window of the floorplan check after placement, in percent.
set outline(utilization) {45.0 52.0}
