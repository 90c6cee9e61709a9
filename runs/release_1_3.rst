release_1_3: release 1.3 at commit 539e6fa, both outlines
==========================================================

Release 1.3 is the build of commit ``539e6fa`` in two outlines, unbrx and unbrx_compact, from one synthesized
netlist. In a fresh clone of that commit beside the locked limits, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release`` ran synthesis, then for each configuration in turn its flow to GDS, the
project's own scripts and the sign-off command with its release bars (``signoff run signoff/CONFIG.toml -j 8
--release``) in the func, shift and capture modes at ss, tt and ff. ``make handoff`` then built each outline's
hand-off views in its own folder (build/handoff and build/compact/handoff). The sign-off took 79 minutes for both
at four layout threads and eight sign-off jobs, with a CI run beside it for the first 11 minutes, and the views
52 seconds. The lock check compared the project with the locked limits, the whole bench and the test cases (0 of
32 locked files missing or changed, 0 pending rows) for each name, and the record check held each configuration
to its rows of runs/signoff.csv (unbrx: signoff12; unbrx_compact: signoff13c).

Both verdicts are SIGNOFF PASS with 30 checks passed, and every own script passed for both.

- unbrx: the routed DEF is byte for byte release 1.2's (and signoff12's and release_1_1's). Every hand-off view
  has release 1.2's checksum but the GDS, which differs in the date fields of its library and structure records
  alone (3,324 bytes; KLayout's layout comparison finds its geometry identical).
- unbrx_compact: the routed DEF is byte for byte signoff13c's and compact04's.

unbrx
-----

Own scripts::

    PASS unbrx route-clocks (8 s)
    PASS unbrx gray-check (9 s)
    PASS unbrx marker-latency (15 s)
    PASS unbrx align-seeds (61 s)
    PASS unbrx gate-check (8 s)
    PASS unbrx group-gate-check (7 s)
    PASS unbrx sram-access (13 s)
    PASS unbrx scan-sim-final (25 s)
    PASS unbrx sim-four-state (29 s)
    PASS unbrx floorplan-check-final (34 s)
    PASS unbrx eqcheck-final (14 s)
    own scripts of unbrx: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  bench        19 of 19 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  crossings    9 of 9 items passed, 167 s
    PASS  antenna      1 of 1 items passed, 186 s
    PASS  grid         7 of 7 items passed, 536 s
    PASS  parasitics   3 of 3 items passed, 553 s
    PASS  electrical   28 of 28 items passed, 553 s
    PASS  corners      15 of 15 items passed, 554 s
    PASS  slack        66 of 66 items passed, 554 s
    PASS  placement    4 of 4 items passed, 596 s
    PASS  constrained  26 of 26 items passed, 771 s
    PASS  clocks       15 of 15 items passed, 771 s
    PASS  exceptions   3 of 3 items passed, 771 s
    PASS  sdc          37 of 37 items passed, 772 s
    PASS  lvs          11 of 11 items passed, 932 s
    PASS  routing      6 of 6 items passed, 983 s
    PASS  macros       11 of 11 items passed, 987 s
    PASS  rtl          7 of 7 items passed, 1482 s
    PASS  gatesim      22 of 22 items passed, 1673 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  power        7 of 7 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 1842 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

unbrx_compact
-------------

Own scripts::

    PASS unbrx_compact route-clocks (4 s)
    PASS unbrx_compact gray-check (5 s)
    PASS unbrx_compact marker-latency (6 s)
    PASS unbrx_compact align-seeds (42 s)
    PASS unbrx_compact gate-check (6 s)
    PASS unbrx_compact group-gate-check (7 s)
    PASS unbrx_compact sram-access (12 s)
    PASS unbrx_compact scan-sim-final (21 s)
    PASS unbrx_compact sim-four-state (27 s)
    PASS unbrx_compact floorplan-check-final (23 s)
    PASS unbrx_compact eqcheck-final (11 s)
    own scripts of unbrx_compact: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  crossings    9 of 9 items passed, 122 s
    PASS  placement    4 of 4 items passed, 149 s
    PASS  antenna      1 of 1 items passed, 166 s
    PASS  bench        19 of 19 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  grid         7 of 7 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 358 s
    PASS  electrical   28 of 28 items passed, 361 s
    PASS  corners      15 of 15 items passed, 364 s
    PASS  slack        66 of 66 items passed, 368 s
    PASS  routing      6 of 6 items passed, 661 s
    PASS  macros       11 of 11 items passed, 811 s
    PASS  clocks       15 of 15 items passed, 826 s
    PASS  constrained  26 of 26 items passed, 826 s
    PASS  exceptions   3 of 3 items passed, 826 s
    PASS  sdc          37 of 37 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 832 s
    PASS  lvs          11 of 11 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1420 s
    PASS  mutants      2 of 2 items passed, 1664 s
    PASS  gatesim      22 of 22 items passed, 1739 s
    PASS  power        7 of 7 items passed, 2034 s
    PASS  ir           2 of 2 items passed, 2093 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals of unbrx_compact, with its die area held to at most 5,668,000 um2::

    die_area_um2 5.6042e+06 (at most 5.668e+06)
    cell_power_mw 48.761 (at most 50)
    macro_power_mw 38.589 (at most 72)
    bench_symbol_cycles 6.1512e+05 (at most 8.33e+05)
    bench_tracked_bursts 64 (at least 64)

Main figures of both outlines
-----------------------------

Every figure of each report equals that configuration's record run (signoff12 for unbrx, signoff13c for
unbrx_compact) but the time the RTL simulation took. Clock and Gray bus figures are from the own scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx
     - unbrx_compact
   * - die
     - 3,258.40 x 2,046.40 um, 6,667,990 um2
     - 2,993.20 x 1,872.32 um, 5,604,228 um2 (16.0% smaller)
   * - core
     - 3,237.94 x 2,023.68 um
     - 2,972.98 x 1,849.60 um
   * - utilization at the floorplan and routed
     - 45.5% and 49.5%
     - 54.2% and 58.6%
   * - cells synthesized (sign-off count), placed (hold buffers)
     - 40,666 and 54,447 (127)
     - 40,666 and 54,209 (105)
   * - cell area and wire length
     - 710,613 um2 and 3.43 m
     - 707,880 um2 and 3.39 m
   * - setup slack, worst
     - +0.617 ns (func and capture, ss)
     - +0.196 ns (func and capture, ss)
   * - hold slack, worst
     - +0.091 ns (shift, ff, reg_wdata[3])
     - +0.071 ns (shift, ff, reg_wdata[26])
   * - core_clk insertion and skew, ss / tt / ff
     - 3.69 / 0.65, 2.08 / 0.36, 1.42 / 0.24 ns
     - 3.52 / 0.64, 1.97 / 0.37, 1.35 / 0.26 ns
   * - lane insertion and skew at ss
     - 1.27 to 1.75 and 0.13 to 0.20 ns
     - 1.24 to 1.56 and 0.15 to 0.18 ns
   * - clock pin slew at tt
     - 135.4 ps
     - 132.6 ps
   * - Gray buses, worst delay at ss / tt / ff
     - 0.97 / 0.48 / 0.31 ns
     - 0.96 / 0.47 / 0.30 ns
   * - Gray bus bit spread at ss / tt / ff
     - 0.22 / 0.10 / 0.07 ns
     - 0.18 / 0.09 / 0.06 ns
   * - power, cells, SRAMs (lanes streaming)
     - 87.42, 48.84, 38.59 mW
     - 87.35, 48.76, 38.59 mW
   * - static IR drop, worst rail
     - 0.42 mV (0.023%), 74 straps a rail
     - 0.40 mV (0.022%), 68 straps a rail
   * - coverage, lines and branches; mutants caught
     - 98.5% and 95.9%; 96.7% and 90%
     - the same

Power by unit (mW) of both outlines is in runs/signoff13_compact.rst, from runs/power/power12a_release_1_1_streaming.txt
and runs/power/power13c_compact.txt: the conditioner takes 8.86 and 8.72 mW, the clock tree above the gates 12.21 and
12.18 mW, the engine 16.96 and 17.02 mW.

Hand-off manifests
------------------

build/handoff/MANIFEST::

    UNBRX hand-off views, configuration unbrx
    commit: 539e6fa7458422060314ab7836e56f81283e5057
    sign-off run: build/signoff/full/report.json, verdict PASS release, written 2026-12-22 17:00 UTC

    file                            bytes  sha256
    unbrx.gds                   148640178  7cf746f53088888ebd33627073c09a95974d4e79f9892fb5484889bb0cf10897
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

build/compact/handoff/MANIFEST::

    UNBRX hand-off views, configuration unbrx_compact
    commit: 539e6fa7458422060314ab7836e56f81283e5057
    sign-off run: build/compact/signoff/full/report.json, verdict PASS release, written 2026-12-22 17:40 UTC

    file                            bytes  sha256
    unbrx.gds                   133931608  f9cee9753ef8d8f247102c0843d3f72b1418586fe9a558d34785268fa250c7fa
    unbrx.lef                      106976  32bc22e418d06986c42f5036f1c9a3efb2704dd3830ae6c452a2dd68641b03f0
    unbrx.v                       9529041  d517ad59b48047fcd42a7502bdf07c5f671d0b5356b66602d396c87db31619f6
    unbrx_ss.lib                   555935  45cf79c4c7f9417df6d7fcfb2b2dab3a3dac5ce7a63bedf98358da2b57c3a2d6
    unbrx_tt.lib                   644533  498c143f67948441ed32c2d11e23d2c46b3aa8856643565636473aaf97d74c0b
    unbrx_ff.lib                   657333  882bb93bf9d0b5bce8c1de88430d4b6a867fefa8a1d65f9ba94dba57dba8599c
    unbrx_ss.spef                99774592  10d092e3b9b6b134e3b7eb878ea947efffbc4f9e6cd4def03e7a0daba3dd48df
    unbrx_tt.spef                97181442  39e9e293a7b4d713c8869640a08d8e65ed7e56c31fb95b81b26c158437a2face
    unbrx_ff.spef                93844418  471be6b345cb9687e5e12faa129a36304029b974edb35b296bc32e607040b321
    unbrx_func.sdc                 229832  d23ede27dd6ec904d6c02cf3500cf49edab377f1d06c57940a93660e70b920d8
    unbrx_shift.sdc                160167  70d8dd719e2907a66d310d39cb72dc844c6202be4baa3c54d6740eca08deee64
    unbrx_capture.sdc              237479  dd97aea89aeb74b6a4d3bbee0e529d0125cfe1b68603a2c5b66ca57a1eb0647a

The compact views carry the same file names; the chip top takes one outline's set as a whole
(doc/integration.rst, section Compact outline).

Not run, or not checked
-----------------------

- Metal fill and the kit's density rules, in either outline: left to the chip top (doc/integration.rst, section
  Left to the chip top).
- The SRAM macros' insides (black boxes in drc and lvs), and SRAM timing and power beyond their typical-only views,
  which make those figures estimates.
- equiv and rtl compare with scan_en and scan_mode at 0; in rtl, 32 (unbrx) and 35 (unbrx_compact) of 35,477 compare
  points rest on 20,000 random cycles and are not proved, as in the record runs.
- Three mutants survive the mutant check in both configurations (0, 90, 97), as listed in runs/mutants.rst; the
  check's bars pass.
- Power rests on one workload; the standard cells are 1.16 mW (unbrx) and 1.24 mW (unbrx_compact) under their goal.
- IR drop is fed at all met5 pin shapes of each rail; a chip top that feeds fewer points sees more.
- No [[fault]] is configured, so the release's planted-fault check had nothing to run (N/A).
