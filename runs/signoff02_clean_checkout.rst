signoff02: make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``aa916e0``: synthesis, floorplan, placement, the tree stage,
routing with the ECO stage, GDS and extraction, then the project's own scripts and the sign-off command in the
func, shift and capture modes at ss, tt and ff. The layout came out identical to route08 (the same clock figures
to the picosecond), so the flow repeats at four threads. The flow took 12 minutes, the own scripts 4 and the
sign-off command about 60, most of it drc.

Own scripts
-----------

All passed: ``route-clocks`` (core_clk 3.635 ns and 0.610 ns at ss), ``gray-check`` (worst 0.955 ns and spread
0.215 ns at ss), ``marker-latency`` (107.6 ns worst, 8.97 core cycles, of 174.5 ns), ``scan-sim-final`` (12
chains on the routed netlist), ``sim-four-state``, ``floorplan-check-final`` and ``eqcheck-final``.

Sign-off
--------

Passed: lock, design, size, structure, bench, coverage, placement, antenna, grid, parasitics, corners, slack (66
of 66 items: setup and hold in every mode and corner), macros, gatesim, power, routing, exceptions, constrained,
sdc, ir, equiv, mutants, rtl, lvs and goals. Three checks failed::

    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 1150 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_clock_reset.u_core_reset_sync.stage2 (core_clk), ...
    FAIL  electrical   25 of 28 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst u_reg_port.write_data[26]$_DFFE_PP_/D 0.8816 ns
            (at most 0.75), hold15706/X 0.8816 ns (at most 0.75)
    FAIL  clocks       38 of 39 items passed
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.9663 ns (at most 1.5),
            u_lane_rx1.input_word[12]$_DFF_P_/CLK at 1.907, mean 3.873; 178 of 5905 port registers over

- Crossings: the configuration listed none. The synchronizers, the storage array words qualified by the
  synchronized write pointer, and the resets now have entries, and the check passed 9 of 9 items on the same
  layout with them.
- Electrical: a hold buffer that the ECO stage put on a register port net drove 0.88 ns of slew. The ECO stage now
  repairs slew once more after hold repair, and hold again after that.
- Clocks: in shift the lane input registers sit behind the short lane trees, 2.0 ns before the mean arrival of
  scan_clk's registers. A first fix counted the lane words from scan_clk's edge at the pin in shift. It failed hold
  in shift by 1.88 ns at ss in a trial, and the lock check refused it, because a project entry may not move a
  locked budget's reference. Each lane root now gets a delay cell below its multiplexer instead (route09), which
  moves the lane registers about 1.2 ns later in both modes: lane insertion 2.50 to 2.88 ns at ss against 3.0 ns.
- record had no runs/signoff.csv to compare with. The next run is made with ``--record``.
