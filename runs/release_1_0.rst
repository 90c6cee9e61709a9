release_1_0: release 1.0 at commit 3c5b9b6
==========================================

Release 1.0 is the build of commit ``3c5b9b6``. In a fresh clone of that commit, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release`` ran the whole flow to GDS, the project's own scripts and the sign-off
command with its release bars (``signoff run signoff/unbrx.toml -j 8 --release``), in the func, shift and capture
modes at ss, tt and ff. ``make handoff`` then built the hand-off views from the same build. Both took 32 minutes
together at four layout threads and eight sign-off jobs. The clone lay beside the locked limits, so the lock
check compared them this time, and the record check held the run to runs/signoff.csv from signoff04.

The routed DEF is byte for byte signoff04's, and the worst setup and hold paths of every mode at ss and ff are the
same paths with the same slacks (runs/signoff04_closure.rst).

Own scripts::

    PASS route-clocks (4 s)
    PASS gray-check (5 s)
    PASS marker-latency (8 s)
    PASS align-seeds (26 s)
    PASS gate-check (3 s)
    PASS scan-sim-final (24 s)
    PASS sim-four-state (8 s)
    PASS floorplan-check-final (25 s)
    PASS eqcheck-final (11 s)
    own scripts: 0 failed

Sign-off, with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  bench        19 of 19 items passed, 72 s
    PASS  crossings    9 of 9 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  grid         7 of 7 items passed, 338 s
    PASS  antenna      1 of 1 items passed, 348 s
    PASS  parasitics   3 of 3 items passed, 392 s
    PASS  electrical   28 of 28 items passed, 396 s
    PASS  corners      15 of 15 items passed, 400 s
    PASS  slack        66 of 66 items passed, 404 s
    PASS  constrained  26 of 26 items passed, 591 s
    PASS  clocks       15 of 15 items passed, 592 s
    PASS  exceptions   3 of 3 items passed, 592 s
    PASS  sdc          37 of 37 items passed, 592 s
    PASS  power        7 of 7 items passed, 952 s
    PASS  routing      6 of 6 items passed, 959 s
    PASS  macros       11 of 11 items passed, 970 s
    PASS  ir           2 of 2 items passed, 1063 s
    PASS  equiv        6 of 6 items passed, 1130 s
    PASS  gatesim      22 of 22 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  rtl          7 of 7 items passed, 1266 s
    PASS  lvs          11 of 11 items passed, 1329 s
    PASS  drc          3 of 3 items passed, 1643 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off manifest (build/handoff/MANIFEST)::

    UNBRX hand-off views
    commit: 3c5b9b6435b9607f9d281ee70d1b028a3fbd2157
    sign-off run: build/signoff/full/report.json, verdict PASS release, written 2026-12-21 22:16 UTC

    file                            bytes  sha256
    unbrx.gds                   138576036  52e51b8419d96edc911a1ebc4b612db27ae526cc7cff9b811d019253d548e085
    unbrx.lef                      106442  f23ce98620bc0c2d6c517c0e941d3a7f3153a3680948828c6f40ff45e3e8bb05
    unbrx.v                       8341811  6fec22cd2de9febe51680831afb831e8ab483cd1a78e3acc9d05ee64161cce39
    unbrx_ss.lib                   569133  395a0f8b78c9797ac9b87d82fa3c091f72462e400600115fb9e8d2b421f24fa7
    unbrx_tt.lib                   652926  881c1a8800b3ca71f4c54c7998c56bb75b67534321a569d2fe595dac702252b2
    unbrx_ff.lib                   672870  ba3406a5f99ffbea4bccf52d876740bcb933b442c9081d807884c6d8e3dedb39
    unbrx_ss.spef                82205580  3ca8dffe4861db215ae688939bffd2bb7f7f598f73a40f73da74d6991e035bb3
    unbrx_tt.spef                79882570  f43344cea1128ac777d910c36aaec8eaa4b03ae585da29401d137d1f03643472
    unbrx_ff.spef                77071779  8eca4fbc1bb5a9cdebd8c2b69ccc6331184cd2417bc2b5a071c2c13fb208a2ae
    unbrx_func.sdc                 229836  9133d1c0ee53ad46a1799a339fdc9e5dac18d4d5363fdce59d3c499fa099f140
    unbrx_shift.sdc                161063  49a436551f3422fc1df38672916bf9557547be947843a7e96daf9ca5baf2de16
    unbrx_capture.sdc              237521  2075f04cba929c65dc0554d83fb99918f98b98efd3dfdd443911d19f34ef1197

Each Liberty model comes from a session of its own corner: the clock-to-output of frame_data[0] at its smallest
load reads 4.24 ns in unbrx_ss.lib, 2.30 ns in unbrx_tt.lib and 1.53 ns in unbrx_ff.lib.

Main figures against the README
-------------------------------

The README's targets table gives signoff04's figures, and this run measured the same:

.. list-table::
   :header-rows: 1

   * - figure
     - README (signoff04)
     - release_1_0
   * - setup slack, worst
     - +0.700 ns (func, ss)
     - +0.69973 ns
   * - hold slack, worst
     - +0.025 ns (shift, ff)
     - +0.025436 ns
   * - clock pin slew at tt
     - 131.8 ps
     - 131.756 ps
   * - static IR drop
     - 0.77 mV, 0.04%
     - 0.773 mV, 0.043%
   * - power of the workload
     - 136 mW
     - 135.85 mW
   * - synthesized cells (sign-off count), placed cells
     - 36,852 and 49,190
     - 36,852 and 49,190
   * - cell area and wire length
     - 653,926 um2 and 3.08 m
     - 653,926 um2 and 3,077,603 um
   * - symbol at full load
     - 614,140 cycles
     - 614,140 cycles
   * - coverage, lines and branches
     - 98.5% and 97.9%
     - 98.5% and 97.9%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 90%

Not run, or not checked
-----------------------

- Metal fill and the kit's density rules: not in the block; the chip top fills and checks density
  (doc/integration.rst, section Left to the chip top).
- The SRAM macros' insides (black boxes in drc and lvs), and SRAM timing and power beyond their typical-only views,
  which make those figures estimates.
- equiv and rtl compare with scan_en and scan_mode at 0; in rtl, 41 of 35,480 compare points rest on 20,000
  random cycles and are not proved. The scan chains are checked by the shift simulation on the routed netlist.
- Three mutants survive the mutant check (0, 90, 97), as listed in runs/mutants.rst; the check's bars pass.
- IR drop is fed at all 74 met5 pin shapes of each rail; a chip top that feeds fewer points sees more.
- No [[fault]] is configured, so the release's planted-fault check had nothing to run (N/A).
