base15: spare cells, revision cells and decap in every build
=============================================================

Release 1.5 lays the three builds out again with the ECO base in them: spare clusters, the four revision tie
cells of CAPABILITY bits 7:4 and decap in the free row sites (UNBRX plan, section Spare cells and metal-only
changes). The floorplans, grid, pins, scan chains and clock structures are release 1.4's. The figures below are
from the flow's reports on the final databases and from the sign-off runs signoff15u, signoff15c and signoff15f
(``make CONFIG=... signoff-config SIGNOFF_ARGS=--record`` in clean checkouts of commit ``8a28226``), whose routed
DEFs equal the ones of the first builds.

The base
--------

.. list-table::
   :header-rows: 1

   * - build
     - clusters
     - spare cells (area)
     - decap cells (area)
     - plain fill cells
     - farthest register from a cluster
   * - unbrx
     - 108
     - 2,052 (17,567 um2)
     - 254,976 (3.04 mm2)
     - 28,055
     - 142 um
   * - unbrx_compact
     - 81
     - 1,539 (13,175 um2)
     - 170,713 (2.01 mm2)
     - 26,602
     - 296 um; 38 registers over 150 um
   * - unbrx_fast
     - 108
     - 2,052 (17,567 um2)
     - 254,742 (3.04 mm2)
     - 28,054
     - 487 um; 3 registers over 150 um

The registers beyond 150 um are the FFT memory's three write-mask flops, which placement puts in the strip
between the FFT memory and the core's south edge in unbrx_fast and unbrx_compact, and in the compact outline 35
read registers of the context memory, in its capture region, where no cluster fits. The planned reach of about
150 um therefore holds for unbrx only.

The revision cells stand beside the read multiplexer cells they drive, at (2,125.20, 881.28) um to (2,136.24,
884.00) um in the release outline. Each spare and revision cell is fixed and dont_touch, and every spare input is
still on its cluster's tie net in all three final databases (placed check on the final database).

Cause and fix of the two reruns
-------------------------------

The first sign-off runs of the base (signoff15a, commit ``8f9be3b``) passed for all three builds, but the
release outline's standard cells took 49.14 mW on the workload, 0.86 mW under the 50.0 mW goal, where the release
asks for at least 1.0 mW. The power report against release 1.4 (flow/power_report.py on both sign-off power
tables) put the 0.30 mW rise in logic, spread over the engine (0.24 mW) and the conditioner (0.16 mW): the
clusters move the logic apart a little (3.444 m of wire against 3.433 m). The spares and decap themselves draw
next to nothing, 7.5 nW and 0.8 uW of leakage in the sign-off power table. The
tree's repair now recovers power on paths with more than 5% of the period of setup slack (flow/after_cts.tcl):
on the same layout that took the cells to 48.75 mW (trial run pw, ``signoff run --only power``), and in the
release outline the tree's skew fell from 0.690 to 0.540 ns at ss.

The first ECO trials found that the router could reach a revision cell's HI pin only by chance, since the base's
wires run over it: on one build revision bit 0's HI pin was unreachable without moving three other nets, on
another bit 2's. met1 over the four HI pins is now blocked while the base is routed, and the final report removes
the blockages before the DEF is written.

Before and after
----------------

Release 1.4 (run release_1_4) against the sign-off runs of the base, each configuration's own figures:

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx 1.4
     - unbrx 1.5
     - compact 1.4
     - compact 1.5
     - fast 1.4
     - fast 1.5
   * - placed cells (spares included)
     - 54,447
     - 56,272
     - 54,209
     - 56,798
     - 57,577
     - 58,504
   * - cell area (um2)
     - 710,613
     - 723,769
     - 707,880
     - 717,024
     - 718,007
     - 728,634
   * - utilization, routed
     - 49.5%
     - 49.7%
     - 58.6%
     - 58.8%
     - 49.6%
     - 49.8%
   * - wire (m)
     - 3.43
     - 3.45
     - 3.39
     - 3.37
     - 3.41
     - 3.52
   * - setup slack (ns)
     - +0.617
     - +0.667
     - +0.196
     - +0.841
     - +0.558
     - +0.260
   * - hold slack (ns)
     - +0.091
     - +0.074
     - +0.071
     - +0.070
     - +0.090
     - +0.053
   * - core_clk insertion and skew at ss (ns)
     - 3.69, 0.65
     - 3.60, 0.54
     - 3.52, 0.64
     - 3.50, 0.56
     - 3.73, 0.69
     - 3.71, 0.62
   * - mean core_clk arrival at ss (ns)
     - 3.45
     - 3.40
     - 3.31
     - 3.32
     - 3.48
     - 3.50
   * - clock pin slew at tt (ps)
     - 135.4
     - 127.6
     - 132.6
     - 134.8
     - 134.3
     - 131.0
   * - standard-cell power (mW) and margin to the goal
     - 48.83, 1.17
     - 48.33, 1.67
     - 48.76, 1.24
     - 48.16, 1.84
     - 56.98, 3.02
     - 57.28, 2.72
   * - total power (mW)
     - 87.42
     - 86.92
     - 87.35
     - 86.75
     - 96.06
     - 96.35
   * - IR drop (mV)
     - 0.42
     - 0.42
     - 0.40
     - 0.40
     - 0.43
     - 0.43

The power recovery gave up setup slack where the tree's repair saw it: the 100 MHz grade kept +0.260 ns against
+0.558 ns, while the 83.3 MHz builds gained slack from the new placement. Its worst port hold, reg_addr[1] in shift
at ff, is +0.053 ns against the +0.05 ns that a flat chip top needs (+0.090 ns in release 1.4), because the
recovery sized down the port's input path, which has ample setup slack.

Clock skew
----------

The core_clk target of 0.7 ns at ss holds in every build with at least 0.08 ns to spare (``make route-clocks``,
flow's reports on the final databases):

.. list-table::
   :header-rows: 1

   * - build
     - skew at ss (tt, ff)
     - latest and earliest register at ss
   * - unbrx
     - 0.540 ns (0.319, 0.228)
     - u_conditioner integrator high_state[18] at 3.602 ns; another integrator's high_state[15] at 2.947 ns
   * - unbrx_compact
     - 0.560 ns (0.319, 0.223)
     - u_sample_buffer.u_bank0.read_data[15] at 3.504 ns; u_demodulator.u_frame.stage_data[7] at 2.840 ns
   * - unbrx_fast
     - 0.620 ns (0.356, 0.248)
     - a conditioner integrator's high_state[15] at 3.706 ns; u_engine.u_context_memory.read_pending at 2.980 ns

Two builds on the way came within 0.02 ns of the target or over it. The first unbrx base (before the power
recovery) had 0.690 ns at ss: its latest register was u_detector.u_queue.entry_block[49][6] at 3.680 ns, through
clock_tap_24_0_delay (clkdlybuf4s15_2), clock_tap_24_0 (clkbuf_8) and the queue storage gate's leaf copy 17, and
its earliest u_deskew.view_head[11] at 2.883 ns, through clock_tap_0 and clock_leaf_0, a group about 0.45 ns early
with no delay cell; the paths share the tree up to clock_trunk_3 (0.106 ns). Speeding up the delay-cell groups that
came latest in the routed balance left the figures unchanged, and the routed stage may not add a delay cell to the
early group, so that trial was dropped; the power recovery's new placement then gave 0.540 ns. An intermediate fast
build, three clusters short of the final grid, had 0.732 ns, over the target; with the three clusters the local
trees' loads moved and the skew was 0.576 ns, and the final fast build has 0.620 ns. The skew moves by tens of
picoseconds with small placement changes, so each build's figure is checked by route-clocks in every sign-off run.

Worst paths per mode
--------------------

The worst setup path at ss and hold path at ff of each mode in the sign-off runs (slack in ns, start and end;
capture times as func in every build):

.. list-table::
   :header-rows: 1

   * - build
     - func setup, ss
     - func hold, ff
     - shift hold, ff
   * - unbrx
     - +0.667, engine mixer: cosine_registered[3] to u_mixer1.i_cosine_upper[12]
     - +0.107, u_demodulator.u_slots.opened[37][5] to opened[36][5]
     - +0.074, reg_req to u_reg_port.request_seen
   * - unbrx_compact
     - +0.841, engine mixer: sine_registered[1] to u_mixer0.q_sine_lower[11]
     - +0.107, u_demodulator.u_slots.expired[62] to expired[61]
     - +0.070, reg_wdata[4] to u_reg_port.write_data[4]
   * - unbrx_fast
     - +0.260, u_mixer1.integral_im[14] to u_engine.best_reference[31]
     - +0.094, scan_in[0] to u_lane_rx0.entries[174]
     - +0.053, reg_addr[1] to u_reg_port.address[1]
   * - unbrx_eco1
     - +0.662, as unbrx
     - +0.107, as unbrx
     - +0.074, as unbrx

Shift setup keeps over 22 ns everywhere (SRAM read data into the sample buffer's read registers). In the 83.3 MHz
builds the engine's mixer now limits setup, where the compact build of release 1.4 was limited by the sample
count into the demodulator's slot flags (+0.196 ns); the new placement of the compact build shortened that path.
In the 100 MHz grade the mixer's integral into the best-reference compare limits it, with the power recovery
having spent slack on the paths above 0.5 ns. Hold at ff is limited in shift by the register port inputs, whose
budget counts from scan_clk's mean arrival.

Checks seen to fail
-------------------

- Placed check, a real register unclocked: on a copy of the compact placed database with the clock pin of
  ``u_reg_port.state[0]`` disconnected, the check reported ``FAIL check_setup: Warning: There are 163 unclocked
  register/latch pins.`` and ``placed check: 1 failures`` (exit 1). With a spare flop renamed (``stray_sdfrtp_0``)
  it reported 162 unclocked pins and failed the same way. On the real databases it passes and prints the number of
  spare pins left out.
- Floorplan check with decap counted as cells: a copy of flow/check_floorplan.tcl that counts decap with the cells
  reported ``FAIL utilization: 95.2% (53 to 61% after placement, outline unbrx_compact)`` on the compact final
  database, where the check gives 58.9%. A copy that counts the spare flops reported ``FAIL chains: 11627 of 11789
  scan flops on the chains`` and ``FAIL scan_enable: 11627 of 11789 SCE pins reached``.
- The ECO's access probe stopped the ECO on an early base in which revision bit 0's HI pin was unreachable, which
  led to the blockage above.

Not checked
-----------

- The spare flops are not exercised by any simulation: their clock pins are tied low and their outputs open.
- Decap placement is judged by the sign-off command's DRC and LVS only; its effect on the supply's noise is not
  analysed, since the sign-off IR check is static.
