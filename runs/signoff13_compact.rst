signoff13c: the compact outline signed off from a clean checkout of 1c34747
===========================================================================

signoff13c is ``make signoff CONFIGS=unbrx_compact SIGNOFF_ARGS=--record`` in a fresh clone of commit ``1c34747``
beside the locked limits, with an empty build folder: synthesis, the compact outline's flow to GDS, the project's
own scripts on it and the sign-off command (``signoff run signoff/unbrx_compact.toml -j 8 --record``) in the
func, shift and capture modes at ss, tt and ff. It took 37 minutes at four layout threads and eight sign-off jobs,
beside signoff13u. It wrote the unbrx_compact rows of runs/signoff.csv; the unbrx rows are signoff12's.

signoff13u is ``make signoff CONFIGS=unbrx`` in another fresh clone of the same commit, run beside it to check
the release outline through the new configuration files (signoff/unbrx.toml now includes
signoff/unbrx_common.toml) and the outline file. Its routed DEF is byte for byte release 1.2's, every own script
passed, and the sign-off command gave SIGNOFF PASS with 30 checks passed, the record check among them (24 figures
within 2% of signoff12's). It took 38 minutes.

The compact build's routed DEF is byte for byte that of run compact04, the same commit's code built in the working
tree (runs/compact03_clock_and_route.rst).

Own scripts::

    PASS unbrx_compact route-clocks (4 s)
    PASS unbrx_compact gray-check (4 s)
    PASS unbrx_compact marker-latency (6 s)
    PASS unbrx_compact align-seeds (39 s)
    PASS unbrx_compact gate-check (6 s)
    PASS unbrx_compact group-gate-check (7 s)
    PASS unbrx_compact sram-access (11 s)
    PASS unbrx_compact scan-sim-final (24 s)
    PASS unbrx_compact sim-four-state (25 s)
    PASS unbrx_compact floorplan-check-final (22 s)
    PASS unbrx_compact eqcheck-final (11 s)
    own scripts of unbrx_compact: 0 failed

Sign-off, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  crossings    9 of 9 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  placement    4 of 4 items passed, 216 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  antenna      1 of 1 items passed, 246 s
    PASS  bench        19 of 19 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 518 s
    PASS  electrical   28 of 28 items passed, 518 s
    PASS  corners      15 of 15 items passed, 520 s
    PASS  slack        66 of 66 items passed, 520 s
    PASS  exceptions   3 of 3 items passed, 828 s
    PASS  constrained  26 of 26 items passed, 829 s
    PASS  clocks       15 of 15 items passed, 829 s
    PASS  sdc          37 of 37 items passed, 829 s
    PASS  macros       11 of 11 items passed, 830 s
    PASS  lvs          11 of 11 items passed, 958 s
    PASS  routing      6 of 6 items passed, 1051 s
    PASS  rtl          7 of 7 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  gatesim      22 of 22 items passed, 1689 s
    PASS  mutants      2 of 2 items passed, 1726 s
    PASS  power        7 of 7 items passed, 1813 s
    PASS  ir           2 of 2 items passed, 1874 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unbrx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals, with the compact die area held to at most 5,668,000 um2::

    die_area_um2 5.6042e+06 (at most 5.668e+06)
    cell_power_mw 48.761 (at most 50)
    macro_power_mw 38.589 (at most 72)
    bench_symbol_cycles 6.1512e+05 (at most 8.33e+05)
    bench_tracked_bursts 64 (at least 64)
    macro_area_um2 2.467e+06 (at least 2.467e+06)

Main figures beside the release outline's
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx (signoff12; signoff13u equal)
     - unbrx_compact (signoff13c)
   * - die
     - 3,258.40 x 2,046.40 um, 6,667,990 um2
     - 2,993.20 x 1,872.32 um, 5,604,228 um2
   * - core
     - 3,237.94 x 2,023.68 um, 6,552,554 um2
     - 2,972.98 x 1,849.60 um, 5,498,824 um2
   * - utilization at the floorplan and routed
     - 45.5% and 49.5%
     - 54.2% and 58.6%
   * - cells synthesized, placed (hold buffers)
     - 40,680 and 54,447 (127)
     - 40,680 and 54,209 (105)
   * - cell area
     - 710,613 um2
     - 707,880 um2
   * - wire length
     - 3.43 m
     - 3.39 m
   * - setup slack, worst
     - +0.617 ns (func and capture, ss)
     - +0.196 ns (func and capture, ss)
   * - hold slack, worst
     - +0.091 ns (shift, ff, reg_wdata[3])
     - +0.071 ns (shift, ff, reg_wdata[26])
   * - core_clk insertion and skew at ss (route-clocks)
     - 3.69 and 0.65 ns
     - 3.52 and 0.64 ns
   * - core_clk mean arrival at ss (port budgets' reference)
     - 3.45 ns
     - 3.31 ns
   * - lane insertion and skew at ss
     - 1.27 to 1.75 and 0.13 to 0.20 ns
     - 1.24 to 1.56 and 0.15 to 0.18 ns
   * - clock pin slew at tt
     - 135.4 ps
     - 132.6 ps
   * - Gray buses, worst delay and spread at ss
     - 0.97 and 0.22 ns
     - 0.96 and 0.18 ns
   * - power, cells and SRAMs, lanes streaming
     - 87.42, 48.84 and 38.59 mW
     - 87.35, 48.76 and 38.59 mW
   * - static IR drop, worst rail
     - 0.42 mV at 74 straps a rail
     - 0.40 mV at 68 straps a rail
   * - coverage; mutants caught
     - 98.5% and 95.9%; 96.7% and 90%
     - the same; survivors 0, 90 and 97 in both

Power by unit
-------------

From the sign-off instance table summed by flow/power_report.py with the final netlist
(runs/power/power13c_compact.txt; the release outline's is runs/power/power12a_release_1_1_streaming.txt).

.. list-table:: Power by unit (mW), full-load symbol, lanes streaming
   :header-rows: 1

   * - unit
     - unbrx
     - unbrx_compact
   * - sample buffer, with six SRAMs (24 mW of them added by the configuration)
     - 28.74
     - 28.71
   * - engine, with the context memory
     - 16.96
     - 17.02
   * - clock tree above the gates, lane trees included
     - 12.21
     - 12.18
   * - detector, with the FFT memory
     - 10.43
     - 10.41
   * - conditioner
     - 8.86
     - 8.72
   * - demodulator, with the soft memory
     - 4.67
     - 4.74
   * - deskew
     - 1.26
     - 1.27
   * - lane receivers (u_lane_rx0 to 3)
     - 2.65
     - 2.64
   * - register port, resets, top-level logic
     - 1.64
     - 1.66
   * - cell_power_mw (goal 50.0)
     - 48.84
     - 48.76
   * - power_mw
     - 87.42
     - 87.35

Not run, or not checked
-----------------------

- Metal fill and the kit's density rules, in either outline: left to the chip top.
- The SRAM macros' insides (black boxes in drc and lvs), and SRAM timing and power beyond their typical-only views.
- equiv and rtl compare with scan_en and scan_mode at 0; in rtl, 35 of 35,477 compare points rest on 20,000 random
  cycles in this run (32 in the unbrx runs, on the same netlist), not proved.
- Power rests on one workload, as in release 1.2; the compact standard cells are 1.24 mW under their goal.
- IR drop is fed at all 68 met5 pin shapes of each rail.
