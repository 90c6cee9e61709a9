release_1_5: release 1.5 at commit 6128404, four configurations
=================================================================

Release 1.5 is the build of commit ``6128404`` in four configurations: unbrx and unbrx_compact at 83.3 MHz from
one synthesized netlist, the 100 MHz grade unbrx_fast in the release outline from its own netlist, and the
metal-only ECO unbrx_eco1 on unbrx's routed base. It carries the four RTL mends of design review R6.1 to R6.4, the
buffered scan inputs and the second slew pass of the routed ECO stage (runs/mends15_relayout.rst).

In a fresh clone of that commit beside the locked limits, with an empty build folder, ``make synth`` and ``make
CONFIG=unbrx_fast synth`` ran side by side, then ``make CONFIG=... final spef`` for the three base
configurations side by side at four layout threads (252 to 271 s each), then ``make CONFIG=unbrx_eco1 eco-src
synth final spef`` on unbrx's base (83 s). ``make CONFIG=... signoff-config SIGNOFF_ARGS=--release`` then ran the
project's own scripts at the grade's period and ``signoff run signoff/CONFIG.toml --release`` in the func, shift
and capture modes at ss, tt and ff: the three base configurations side by side at four sign-off jobs each (3,902
to 4,091 s), and unbrx_eco1 after them at eight. ``make CONFIG=... handoff-config`` built each configuration's
hand-off views in its own folder (20 to 24 s each), and ``make CONFIG=... route-picture`` drew the pictures of
runs/. For each name the lock check compared the project with the locked limits, the whole bench and the test
cases (0 of 33 locked files missing or changed, 0 pending rows), and the record check held each configuration to
its rows of runs/signoff.csv, recorded from runs mend15u, mend15c, mend15f and mend15e.

The first run of unbrx_eco1 failed one own script, ``FAIL unbrx_eco1 eco-model-test``, with ``No module named
pytest``: the build machine's Python had no pytest, which the model's tests import and which ``.ci/run`` installs
where it is missing. The other own scripts up to then had passed, and the run was stopped before its last own
script and the sign-off command. pytest was installed in the same way,
and ``make CONFIG=unbrx_eco1 signoff-config SIGNOFF_ARGS=--release`` ran again from the start on the same build;
that run is the one below (2,614 s at eight sign-off jobs, with a CI run beside it for its first 19 minutes).

The verdicts are SIGNOFF PASS for all four, and every own script passed for each at its period.

.. list-table:: Main figures (ns, mW)
   :header-rows: 1

   * - configuration
     - setup, worst
     - hold, worst
     - port hold at ff
     - core_clk skew at ss
     - cell power (goal)
     - margin
   * - unbrx
     - +0.697
     - +0.107
     - at least +0.107
     - 0.525
     - 48.85 (50.0)
     - 1.15
   * - unbrx_compact
     - +0.452
     - +0.080
     - +0.080 (shift, reg_wdata[12])
     - 0.619
     - 49.06 (50.0)
     - 0.94
   * - unbrx_fast
     - +0.061
     - +0.074
     - +0.074 (shift, reg_addr[12])
     - 0.639
     - 57.91 (60.0)
     - 2.09
   * - unbrx_eco1
     - +0.694
     - +0.107
     - at least +0.107
     - 0.527
     - 48.85 (50.0)
     - 1.15

Against the record runs of the same RTL the setup slacks moved by -0.10 ns (unbrx), -0.01 ns (unbrx_compact),
-0.12 ns (unbrx_fast) and -0.10 ns (unbrx_eco1), the worst holds by +0.038, -0.002, +0.003 and +0.038 ns, and the cells' power by -0.54, -0.13, -0.60 and
-0.55 mW,
each within the record check's bounds. The new scan input buffers and the second slew pass are the only changes
to the layout scripts since those runs.

- unbrx_fast's worst setup path in func and capture at ss is scan_in[10] to the SCD pin of its chain's first flop,
  u_engine.u_context_memory.read_data[21], +0.061 ns: the port's input budget of half the period, then a
  long wire with five slew buffers and the new input buffer. The path carries data only in shift mode, where
  scan_clk's 50 ns period leaves 22 ns; in func and capture scan_en holds the flop's functional input. The worst path between
  registers in the report has +0.674 ns (u_conditioner.slot[0] to u_conditioner.u_fir.operand[1]).
- The cells' power stays at least 1.0 mW under its goal in unbrx (1.15 mW) and unbrx_fast (2.09 mW), and misses
  that margin by 0.06 mW in unbrx_compact (0.94 mW). The compact build's logic takes 0.30 mW more than unbrx's,
  nearly all in the buffers that placement puts in for the limits of slew, load and fanout (4.89 against
  4.61 mW, about 10,500 in each build over some 5,000 nets, no net's buffers above 0.18 mW), and its 1,669 gate
  copies take 0.12 mW more than unbrx's 1,644. The difference follows the placement and has no single cause to
  mend; trial pt1, which lowered the area that placement spends for speed, left the buffers as they were (10,654
  against 10,508 in unbrx), and trial pw3 found no power in the logic's slack (runs/mends15_relayout.rst).
- core_clk skew at ss is 0.525, 0.619 and 0.639 ns, none within 0.02 ns of the 0.7 ns limit, so no build needs
  its leaves named (design review E4). At tt and ff: 0.294 and 0.208 ns (unbrx), 0.345 and 0.234 ns
  (unbrx_compact), 0.378 and 0.260 ns (unbrx_fast).
- The mutant check drew 30 mutants over all modules and 20 in the control logic again, since the deskew and the
  engine changed, and caught 28 and 18 in each build. The survivors are 0, 8, 90 and 98; mutant 8 (LANE_ABSENT
  saturating at 223) is a fault that no bench run reached, and tests/unit/lane_absent_tb.sv, added after this
  commit, catches it (runs/mutants.rst).
- Spare reach (``make spare-reach`` on each build's routed database): unbrx 3 registers beyond 150 um, the FFT
  memory's write-mask flops at up to 488 um, every other within 143 um; unbrx_compact 45, up to 357 um (33 read
  registers of the context memory, 12 of the engine's mask); unbrx_fast 4 read registers of the context memory,
  up to 159 um. Before the mends the release outline had every register within 142 um.
- Coverage is 98.58% of lines (1,801 of 1,827) and 95.81% of branches (914 of 954) in each base build, and 98.80%
  and 96.02% on unbrx_eco1's patched RTL.
- unbrx_eco1: the ECO found the same structure on the release base as on the record run's: 22 spares from
  clusters spare_57, spare_50, spare_31 and spare_37, 62 nets routed again, "62 nets differ from the base's DEF, 0
  of them not as expected", no antenna violation. The frozen check counts 61 nets rerouted (at most 62) and no
  cell added, removed, moved or resized, with the base layers, pins, pin order, outline, clock tree, met5 and via4
  unchanged. Its ECO paths at ss (``make CONFIG=unbrx_eco1 eco-paths``): lost counter D +2.525 ns (+3.310 ns in
  unbrx), skipped counter D +4.843 ns, worst new slew 0.335 ns. Its LEF and SDC views equal unbrx's (SHA-256
  1d816778 for the LEF).

unbrx
-----

Own scripts::

    PASS unbrx route-clocks (6 s)
    PASS unbrx gray-check (7 s)
    PASS unbrx marker-latency (12 s)
    PASS unbrx align-seeds (68 s)
    PASS unbrx gate-check (9 s)
    PASS unbrx group-gate-check (12 s)
    PASS unbrx sram-access (13 s)
    PASS unbrx scan-sim-final (42 s)
    PASS unbrx sim-four-state (38 s)
    PASS unbrx top-tests (216 s)
    PASS unbrx floorplan-check-final (28 s)
    PASS unbrx eqcheck-final (76 s)
    own scripts of unbrx: 0 failed

Sign-off, with the release bars::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  crossings    9 of 9 items passed, 301 s
    PASS  antenna      1 of 1 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  placement    4 of 4 items passed, 472 s
    PASS  grid         7 of 7 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 645 s
    PASS  macros       11 of 11 items passed, 741 s
    PASS  parasitics   3 of 3 items passed, 787 s
    PASS  electrical   28 of 28 items passed, 787 s
    PASS  slack        66 of 66 items passed, 789 s
    PASS  corners      15 of 15 items passed, 792 s
    PASS  bench        19 of 19 items passed, 947 s
    PASS  routing      6 of 6 items passed, 1088 s
    PASS  lvs          11 of 11 items passed, 1314 s
    PASS  constrained  26 of 26 items passed, 1412 s
    PASS  exceptions   3 of 3 items passed, 1412 s
    PASS  clocks       15 of 15 items passed, 1412 s
    PASS  sdc          37 of 37 items passed, 1412 s
    PASS  coverage     3 of 3 items passed, 1682 s
    PASS  power        7 of 7 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 2512 s
    PASS  ir           2 of 2 items passed, 2617 s
    PASS  gatesim      22 of 22 items passed, 3262 s
    PASS  mutants      2 of 2 items passed, 3557 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

unbrx_compact
-------------

Own scripts::

    PASS unbrx_compact route-clocks (5 s)
    PASS unbrx_compact gray-check (6 s)
    PASS unbrx_compact marker-latency (10 s)
    PASS unbrx_compact align-seeds (69 s)
    PASS unbrx_compact gate-check (9 s)
    PASS unbrx_compact group-gate-check (10 s)
    PASS unbrx_compact sram-access (14 s)
    PASS unbrx_compact scan-sim-final (38 s)
    PASS unbrx_compact sim-four-state (32 s)
    PASS unbrx_compact top-tests (230 s)
    PASS unbrx_compact floorplan-check-final (26 s)
    PASS unbrx_compact eqcheck-final (62 s)
    own scripts of unbrx_compact: 0 failed

Sign-off, with the release bars::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  crossings    9 of 9 items passed, 273 s
    PASS  placement    4 of 4 items passed, 296 s
    PASS  grid         7 of 7 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 1004 s
    PASS  parasitics   3 of 3 items passed, 1342 s
    PASS  electrical   28 of 28 items passed, 1343 s
    PASS  slack        66 of 66 items passed, 1345 s
    PASS  corners      15 of 15 items passed, 1347 s
    PASS  rtl          7 of 7 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  macros       11 of 11 items passed, 1715 s
    PASS  bench        19 of 19 items passed, 1729 s
    PASS  coverage     3 of 3 items passed, 1747 s
    PASS  routing      6 of 6 items passed, 1788 s
    PASS  constrained  26 of 26 items passed, 1868 s
    PASS  clocks       15 of 15 items passed, 1868 s
    PASS  exceptions   3 of 3 items passed, 1868 s
    PASS  sdc          37 of 37 items passed, 1868 s
    PASS  power        7 of 7 items passed, 2091 s
    PASS  ir           2 of 2 items passed, 2150 s
    PASS  gatesim      22 of 22 items passed, 3087 s
    PASS  mutants      2 of 2 items passed, 3384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

unbrx_fast
----------

Own scripts::

    PASS unbrx_fast route-clocks (6 s)
    PASS unbrx_fast gray-check (7 s)
    PASS unbrx_fast marker-latency (12 s)
    PASS unbrx_fast align-seeds (68 s)
    PASS unbrx_fast gate-check (11 s)
    PASS unbrx_fast group-gate-check (10 s)
    PASS unbrx_fast sram-access (17 s)
    PASS unbrx_fast scan-sim-final (26 s)
    PASS unbrx_fast sim-four-state (38 s)
    PASS unbrx_fast top-tests (229 s)
    PASS unbrx_fast floorplan-check-final (35 s)
    PASS unbrx_fast eqcheck-final (84 s)
    own scripts of unbrx_fast: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  crossings    9 of 9 items passed, 306 s
    PASS  antenna      1 of 1 items passed, 312 s
    PASS  placement    4 of 4 items passed, 471 s
    PASS  grid         7 of 7 items passed, 518 s
    PASS  coverage     3 of 3 items passed, 918 s
    PASS  parasitics   3 of 3 items passed, 1414 s
    PASS  electrical   28 of 28 items passed, 1415 s
    PASS  slack        66 of 66 items passed, 1421 s
    PASS  corners      15 of 15 items passed, 1423 s
    PASS  lvs          11 of 11 items passed, 1444 s
    PASS  bench        19 of 19 items passed, 1470 s
    PASS  macros       11 of 11 items passed, 1703 s
    PASS  rtl          7 of 7 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1922 s
    PASS  constrained  26 of 26 items passed, 2060 s
    PASS  clocks       15 of 15 items passed, 2060 s
    PASS  exceptions   3 of 3 items passed, 2060 s
    PASS  sdc          37 of 37 items passed, 2060 s
    PASS  routing      6 of 6 items passed, 2114 s
    PASS  power        7 of 7 items passed, 2182 s
    PASS  ir           2 of 2 items passed, 2534 s
    PASS  gatesim      22 of 22 items passed, 3190 s
    PASS  mutants      2 of 2 items passed, 3486 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

unbrx_eco1
----------

Own scripts::

    PASS unbrx_eco1 route-clocks (6 s)
    PASS unbrx_eco1 gray-check (4 s)
    PASS unbrx_eco1 marker-latency (9 s)
    PASS unbrx_eco1 align-seeds (44 s)
    PASS unbrx_eco1 gate-check (7 s)
    PASS unbrx_eco1 group-gate-check (7 s)
    PASS unbrx_eco1 sram-access (12 s)
    PASS unbrx_eco1 scan-sim-final (20 s)
    PASS unbrx_eco1 sim-four-state (27 s)
    PASS unbrx_eco1 top-tests (123 s)
    PASS unbrx_eco1 floorplan-check-final (26 s)
    PASS unbrx_eco1 eqcheck-final (62 s)
    PASS unbrx_eco1 eco-model-test (10 s)
    PASS unbrx_eco1 eco-unit-tests (7 s)
    PASS unbrx_eco1 eco-overrun (53 s)
    own scripts of unbrx_eco1: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  bench        20 of 20 items passed, 180 s
    PASS  crossings    9 of 9 items passed, 237 s
    PASS  frozen       7 of 7 items passed, 310 s
    PASS  grid         7 of 7 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 368 s
    PASS  antenna      1 of 1 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 534 s
    PASS  electrical   28 of 28 items passed, 535 s
    PASS  slack        66 of 66 items passed, 542 s
    PASS  corners      15 of 15 items passed, 558 s
    PASS  placement    4 of 4 items passed, 571 s
    PASS  constrained  26 of 26 items passed, 822 s
    PASS  clocks       15 of 15 items passed, 823 s
    PASS  exceptions   3 of 3 items passed, 823 s
    PASS  sdc          37 of 37 items passed, 823 s
    PASS  lvs          11 of 11 items passed, 1108 s
    PASS  macros       11 of 11 items passed, 1331 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  rtl          7 of 7 items passed, 1780 s
    PASS  gatesim      24 of 24 items passed, 1848 s
    PASS  power        7 of 7 items passed, 1864 s
    PASS  ir           2 of 2 items passed, 1944 s
    PASS  mutants      2 of 2 items passed, 2117 s
    PASS  drc          3 of 3 items passed, 2185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx_eco1: 31 passed; not applicable: rebuilt, levels, faults
