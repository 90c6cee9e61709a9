# COMPACT OUTLINE (unbrx_compact)
# The outline's figures, which the layout scripts read: the same netlist as the release outline in a die held
# to at most 5,668,000 um2, still 1.6:1. The derivation is in the plan, section "Compact outline". All
# figures are in microns.

# DIE
# The macro rows set the width: four 683.10 um macros, three 60 um channels and 30 um to each core edge need
# 2,972.4 um of core. After the core's corner snaps to (10.12, 10.88), this width gives 6,463 sites and keeps
# the FFT memory 30.36 um from the east core edge; the height gives 680 rows.
set outline(name) unbrx_compact
set outline(die) {2993.20 1872.32}
set outline(margin) 10.0

# MACROS
# Rows, channels, orientations and the 6.9 um top-edge grid as in the release outline. The north row's tops
# stand on the last grid line 30 um or more below the core's top, and the soft-bit memory one 64.8 um channel
# below the context memory, 29.9 um from the east core edge.
set outline(macros) {
  u_sample_buffer.u_bank0.u_macro    40.02   46.56 R0
  u_sample_buffer.u_bank1.u_macro   783.38   46.56 R0
  u_sample_buffer.u_bank2.u_macro  1526.28   46.56 R0
  u_detector.u_fft_memory.u_macro  2269.64   46.56 R0
  u_sample_buffer.u_bank3.u_macro    40.02 1412.76 MX
  u_sample_buffer.u_bank4.u_macro   783.38 1412.76 MX
  u_sample_buffer.u_bank5.u_macro  1526.28 1412.76 MX
  u_engine.u_context_memory.u_macro 2269.64 1431.80 MX
  u_demodulator.u_soft_memory.u_macro 2270.10 950.46 MX
}

# PINS
# Lanes on the west edge over the logic band, from the south row's top to the north row's foot. The frame
# and register ports take the east edge from the band's foot to the soft-bit memory's foot, since the FFT
# memory leaves only 30 um of core east of it; clock, reset and scan pins as in the release outline.
set outline(lane_pins) {463.10 1412.76}
set outline(east_pins) {463.10 950.46}
set outline(corner_pins) 25.12

# CLOCK TAPS
# The release outline's arms. The soft-bit memory covers the north half of the east quadrant, so the two
# level 3 arms of that quadrant end below it instead: halfway between the band's foot and the memory's
# clearance, 92.9 um (half a level 4 arm) either side of their node. Their taps then stand on a grid of four
# columns 185.8 um apart and two rows 237.4 um apart below the memory.
set outline(clock_arms) {{0.25 0} {0.125 0} {0 0.25} {0.0625 0} {0 0.125}}
set outline(clock_nodes) {
  {3 6 2518.57 699.28}
  {3 7 2704.38 699.28}
}

# SOFT CHANNEL
# The channel between the soft-bit and context memories is blocked to global placement up to this distance
# below the context memory. Here the soft-bit memory spans the context memory's whole width, so the 40 um
# below the context memory stay free for its capture region, whose read registers have no other rows.
set outline(channel_free) 40.0

# UTILIZATION
# Window of the floorplan check after placement, in percent.
set outline(utilization) {53.0 61.0}
