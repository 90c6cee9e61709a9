release_1_1: release 1.1 at commit 66e304d
==========================================

Release 1.1 is the build of commit ``66e304d``. In a fresh clone of that commit beside the locked limits, with an
empty build folder, ``make signoff SIGNOFF_ARGS=--release`` ran the whole flow to GDS, the project's own scripts
and the sign-off command with its release bars (``signoff run signoff/unbrx.toml -j 8 --release``), in the func,
shift and capture modes at ss, tt and ff. ``make handoff`` then built the hand-off views from the same build. Both
took 41 minutes together at four layout threads and eight sign-off jobs. The lock check compared the project with
the locked limits, the bench and the test cases (0 of 27 locked files missing or changed, 0 pending rows), and the
record check held the run to runs/signoff.csv from signoff11.

The routed DEF is byte for byte signoff11's (runs/signoff11_power_recovery.rst), and every figure of the run's
report equals signoff11's but the time that the RTL simulation took.

Own scripts::

    PASS route-clocks (6 s)
    PASS gray-check (7 s)
    PASS marker-latency (9 s)
    PASS align-seeds (49 s)
    PASS gate-check (7 s)
    PASS group-gate-check (7 s)
    PASS sram-access (5 s)
    PASS scan-sim-final (37 s)
    PASS sim-four-state (25 s)
    PASS floorplan-check-final (28 s)
    PASS eqcheck-final (15 s)
    own scripts: 0 failed

Sign-off, with the release bars::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  bench        19 of 19 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  crossings    9 of 9 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  antenna      1 of 1 items passed, 463 s
    PASS  grid         7 of 7 items passed, 485 s
    PASS  parasitics   3 of 3 items passed, 488 s
    PASS  electrical   28 of 28 items passed, 521 s
    PASS  corners      15 of 15 items passed, 526 s
    PASS  slack        66 of 66 items passed, 531 s
    PASS  placement    4 of 4 items passed, 541 s
    PASS  clocks       15 of 15 items passed, 839 s
    PASS  constrained  26 of 26 items passed, 839 s
    PASS  exceptions   3 of 3 items passed, 839 s
    PASS  sdc          37 of 37 items passed, 840 s
    PASS  lvs          11 of 11 items passed, 1078 s
    PASS  macros       11 of 11 items passed, 1242 s
    PASS  rtl          7 of 7 items passed, 1308 s
    PASS  routing      6 of 6 items passed, 1366 s
    PASS  power        7 of 7 items passed, 1663 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  gatesim      22 of 22 items passed, 1790 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  drc          3 of 3 items passed, 2002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals, with the two power goals of release 1.1::

    cell_power_mw 38.739 (at most 50)
    macro_power_mw 38.503 (at most 72)
    bench_symbol_cycles 6.1414e+05 (at most 8.33e+05)
    bench_tracked_bursts 64 (at least 64)
    die_area_um2/min 6.668e+06 (at least 6.66e+06)
    die_area_um2/max 6.668e+06 (at most 6.67e+06)

The hand-off manifest (build/handoff/MANIFEST)::

    UNBRX hand-off views
    commit: 66e304d2bc9ef3decb5d0c52c7ae7f7565ca46c3
    sign-off run: build/signoff/full/report.json, verdict PASS release, written 2026-12-22 02:28 UTC

    file                            bytes  sha256
    unbrx.gds                   148640178  e218e19634f785fdbce1121122e3da4ab93243d52e9cc2afb9afe8c8d9819c7e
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

Each Liberty model comes from a session of its own corner: the clock-to-output of frame_data[0] at its smallest
load reads 4.51 ns in unbrx_ss.lib, 2.44 ns in unbrx_tt.lib and 1.63 ns in unbrx_ff.lib.

Power by unit, before and after
-------------------------------

Over the symbol at full load of the workload run (1,350,403 to 8,720,419 ns), at tt, from the sign-off instance
table summed by flow/power_report.py (runs/power/power11_signoff11.txt; this run's table gives the same figures).
Release 1.0 is run power00, the power check with the same window on the release 1.0 layout.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - sample buffer, with six SRAMs (24 mW of them added by the configuration)
     - 53.45
     - 28.07
   * - detector, with the FFT memory
     - 24.75
     - 9.70
   * - engine, with the context memory
     - 19.78
     - 13.80
   * - clock tree above the gates
     - 14.69
     - 11.45
   * - conditioner
     - 12.67
     - 1.57
   * - logic, all units
     - 5.20
     - 6.16
   * - demodulator, with the soft memory
     - 4.69
     - 4.65
   * - register port, deskew, lanes, resets
     - 1.86
     - 1.86
   * - cell_power_mw (goal 50.0)
     - 65.59
     - 38.74
   * - macro_power_mw (goal 72.0): views and the added 36.0
     - 71.50 (35.50 and 36.00)
     - 38.50 (2.50 and 36.00)
   * - power_mw
     - 137.09
     - 77.24

Main figures against release 1.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release_1_0)
     - release 1.1 (release_1_1)
   * - setup slack, worst
     - +0.700 ns (func, ss)
     - +0.617 ns (func and capture, ss)
   * - hold slack, worst
     - +0.025 ns (shift, ff)
     - +0.091 ns (shift, ff, reg_wdata[3])
   * - core_clk insertion and skew at ss (route-clocks)
     - 3.65 and 0.66 ns
     - 3.69 and 0.65 ns (2.08 and 0.36 tt, 1.42 and 0.24 ff)
   * - lane insertion and skew at ss
     - 1.21 to 1.81 and 0.13 to 0.23 ns
     - 1.27 to 1.75 and 0.13 to 0.20 ns
   * - clock pin slew at tt
     - 131.8 ps
     - 135.4 ps
   * - static IR drop
     - 0.77 mV
     - 0.42 mV
   * - synthesized cells (sign-off count), placed cells
     - 36,852 and 49,190
     - 40,666 and 54,447
   * - cell area and wire length
     - 653,926 um2 and 3.08 m
     - 710,613 um2 and 3.43 m
   * - symbol at full load
     - 614,140 cycles
     - 614,140 cycles
   * - coverage, lines and branches
     - 98.5% and 97.9%
     - 98.5% and 95.9%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 90%
   * - scan chains
     - 4 x 315, 1,295, 7 x 1,296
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
- IR drop is fed at all 74 met5 pin shapes of each rail; a chip top that feeds fewer points sees more.
- No [[fault]] is configured, so the release's planted-fault check had nothing to run (N/A).
