release_1_2: release 1.2 at commit e4ef159
==========================================

Release 1.2 is the build of commit ``e4ef159``. In a fresh clone of that commit beside the locked limits, with an
empty build folder, ``make signoff SIGNOFF_ARGS=--release`` ran the whole flow to GDS, the project's own scripts
and the sign-off command with its release bars (``signoff run signoff/unbrx.toml -j 8 --release``), in the func,
shift and capture modes at ss, tt and ff. ``make handoff`` then built the hand-off views from the same build. Both
took 45 minutes together at four layout threads and eight sign-off jobs, with a CI run beside them. The lock check
compared the project with the locked limits, the bench files and the test cases (0 of 20 locked files missing or
changed, 0 pending rows), and the record check held the run to runs/signoff.csv from signoff12.

The routed DEF is byte for byte signoff12's (runs/signoff12_operating_load.rst) and release_1_1's, and every
figure of the run's report equals signoff12's but the time that the RTL simulation took. Release 1.2 changes no
RTL, constraint or layout script: its workload run streams the four lanes through the measured symbol
(runs/power_operating_load.rst).

Own scripts::

    PASS route-clocks (8 s)
    PASS gray-check (6 s)
    PASS marker-latency (15 s)
    PASS align-seeds (46 s)
    PASS gate-check (6 s)
    PASS group-gate-check (7 s)
    PASS sram-access (11 s)
    PASS scan-sim-final (38 s)
    PASS sim-four-state (26 s)
    PASS floorplan-check-final (26 s)
    PASS eqcheck-final (15 s)
    own scripts: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  bench        19 of 19 items passed, 103 s
    PASS  crossings    9 of 9 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  grid         7 of 7 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 426 s
    PASS  electrical   28 of 28 items passed, 430 s
    PASS  antenna      1 of 1 items passed, 431 s
    PASS  corners      15 of 15 items passed, 433 s
    PASS  slack        66 of 66 items passed, 435 s
    PASS  placement    4 of 4 items passed, 439 s
    PASS  constrained  26 of 26 items passed, 1077 s
    PASS  clocks       15 of 15 items passed, 1077 s
    PASS  exceptions   3 of 3 items passed, 1077 s
    PASS  sdc          37 of 37 items passed, 1078 s
    PASS  lvs          11 of 11 items passed, 1080 s
    PASS  routing      6 of 6 items passed, 1275 s
    PASS  macros       11 of 11 items passed, 1309 s
    PASS  rtl          7 of 7 items passed, 1461 s
    PASS  gatesim      22 of 22 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 1738 s
    PASS  mutants      2 of 2 items passed, 1776 s
    PASS  power        7 of 7 items passed, 2078 s
    PASS  ir           2 of 2 items passed, 2168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals, with the two power goals now measured with the lanes streaming::

    cell_power_mw 48.835 (at most 50)
    macro_power_mw 38.588 (at most 72)
    bench_symbol_cycles 6.1512e+05 (at most 8.33e+05)
    bench_tracked_bursts 64 (at least 64)
    die_area_um2/min 6.668e+06 (at least 6.66e+06)
    die_area_um2/max 6.668e+06 (at most 6.67e+06)

The hand-off manifest (build/handoff/MANIFEST)::

    UNBRX hand-off views
    commit: e4ef1596ea8dd5ed33b22563cef43dc57266a644
    sign-off run: build/signoff/full/report.json, verdict PASS release, written 2026-12-22 07:04 UTC

    file                            bytes  sha256
    unbrx.gds                   148640178  6cf77c318456c93d6eaddbede0ebaa9ed0267ff4d82cfe7db3e6f8305d223fa6
    unbrx.lef                      110487  648baa89c7d01f90ec4983c163112f450644cb6270cff35db3499d565551f09a
    unbrx.v                       9537040  48148bd4e5275507902ac19a8bf8f92f4b1c856901d3aa0547d729bd7ee7f507
    unbrx_ss.lib                   553778  510021005b14e48f5cd7474bdb54d319ac868a757ac3d9943e9251fe103b56c8
    unbrx_tt.lib                   644514  e67090a749d38ddbdf7b712f0142f03633d18e93333ecc7565d77e826da6949b
    unbrx_ff.lib                   659591  3cdbf565d0c3b8d23c2b6e02d082b9a26c72bd7bfa6b62a721eb77bae1f11d4a
    unbrx_ss.spef                98191843  d0a5188c332202e029e46827f8eadd3448f2aa4e2bc4ad1d4da6aceccadaf550
    unbrx_tt.spef                95628536  7639e8b822e10268705348b868a344d1ebba64f89da6d4e63a1c2a988e100488
    unbrx_ff.spef                92375298  e942aa955732bc711417d891eb31ef39dc4ae6a4e1ef4b759bac1a537b54d04c
    unbrx_func.sdc                 230368  6f8af3ba82c95ad05c307fd1eaf8ac01b0e586cef7d7182ce0f8f24481d424a0
    unbrx_shift.sdc                156135  1f9c5ef15adea58963beaedcbd27dce423fc7ccb886aeab094617de8d814bc11
    unbrx_capture.sdc              237977  0ad1c70cda3efc3dca2704b161b5fbfd8a83fcfca0cdb6b86a7409c24f17a534

Every view but the GDS has release 1.1's checksum. The GDS differs from release 1.1's only in the date fields of
its library and structure records (3,324 bytes), since the layout is the same.

Power by unit, lanes stopped and streaming
------------------------------------------

Over the symbol at full load of the workload run, at tt, from the sign-off instance table summed by
flow/power_report.py with the final netlist, so that logic counts to the units that it feeds. Lanes stopped is
release_1_1's table (the earlier workload, 1,350,403 to 8,720,419 ns); lanes streaming is this run's, which equals
signoff12's and power12a's (1,399,591 to 8,781,451 ns; runs/power/power12a_release_1_1_streaming.txt).

.. list-table:: Power by unit (mW), release 1.1 layout
   :header-rows: 1

   * - unit
     - lanes stopped (release_1_1)
     - lanes streaming (release_1_2)
   * - sample buffer, with six SRAMs (24 mW of them added by the configuration)
     - 28.73
     - 28.74
   * - engine, with the context memory
     - 16.97
     - 16.96
   * - clock tree above the gates, lane trees included
     - 11.35
     - 12.21
   * - detector, with the FFT memory
     - 10.31
     - 10.43
   * - conditioner
     - 2.54
     - 8.86
   * - demodulator, with the soft memory
     - 4.67
     - 4.67
   * - deskew
     - 0.72
     - 1.26
   * - lane receivers (u_lane_rx0 to 3)
     - 0.38
     - 2.65
   * - register port, resets, top-level logic
     - 1.57
     - 1.64
   * - cell_power_mw (goal 50.0)
     - 38.74
     - 48.84
   * - macro_power_mw (goal 72.0): views and the added 36.0
     - 38.50 (2.50 and 36.00)
     - 38.59 (2.59 and 36.00)
   * - power_mw
     - 77.24
     - 87.42

Main figures against release 1.1
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release_1_1)
     - release 1.2 (release_1_2)
   * - power over the full-load symbol
     - 77.24 mW, lanes stopped
     - 87.42 mW, lanes streaming
   * - cell_power_mw and macro_power_mw
     - 38.74 and 38.50 mW
     - 48.84 and 38.59 mW
   * - symbol at full load
     - 614,140 cycles
     - 615,120 cycles
   * - setup slack, worst
     - +0.617 ns (func and capture, ss)
     - the same
   * - hold slack, worst
     - +0.091 ns (shift, ff, reg_wdata[3])
     - the same
   * - core_clk insertion and skew at ss (route-clocks)
     - 3.69 and 0.65 ns
     - the same
   * - lane insertion and skew at ss
     - 1.27 to 1.75 and 0.13 to 0.20 ns
     - the same
   * - clock pin slew at tt
     - 135.4 ps
     - the same
   * - static IR drop
     - 0.42 mV
     - 0.42 mV (0.416)
   * - synthesized cells (sign-off count), placed cells
     - 40,666 and 54,447
     - the same
   * - cell area and wire length
     - 710,613 um2 and 3.43 m
     - the same
   * - coverage, lines and branches
     - 98.5% and 95.9%
     - the same
   * - mutants caught, all and control
     - 96.7% and 90%
     - the same

Not run, or not checked
-----------------------

- Metal fill and the kit's density rules: not in the block; the chip top fills and checks density
  (doc/integration.rst, section Left to the chip top).
- The SRAM macros' insides (black boxes in drc and lvs), and SRAM timing and power beyond their typical-only views,
  which make those figures estimates.
- equiv and rtl compare with scan_en and scan_mode at 0; in rtl, 32 of 35,477 compare points rest on 20,000
  random cycles and are not proved. The scan chains are checked by the shift simulation on the routed netlist.
- Three mutants survive the mutant check (0, 90, 97), as listed in runs/mutants.rst; the check's bars pass.
- Power rests on one workload: its lane samples and its 32 new bursts, which end after their preambles
  (tb/README.rst, section Workload stream). The standard cells are 1.2 mW under their goal there.
- IR drop is fed at all 74 met5 pin shapes of each rail; a chip top that feeds fewer points sees more.
- No [[fault]] is configured, so the release's planted-fault check had nothing to run (N/A).
