release_1_4: release 1.4 at commit d087f38, three configurations
=================================================================

Release 1.4 is the build of commit ``d087f38`` in three configurations: unbrx and unbrx_compact at 83.3 MHz from
one synthesized netlist, and the 100 MHz grade unbrx_fast in the release outline from its own netlist,
synthesized at 10.0 ns. In a fresh clone of that commit beside the locked limits, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release`` ran for each configuration in turn its synthesis where it had none yet,
its flow to GDS, the project's own scripts at the grade's period and the sign-off command with its release bars
(``signoff run signoff/CONFIG.toml -j 8 --release``) in the func, shift and capture modes at ss, tt and ff.
``make handoff`` then built each configuration's hand-off views in its own folder (build/handoff,
build/compact/handoff and build/fast/handoff). The sign-off took 113 minutes for the three at four layout
threads and eight sign-off jobs, with a CI run beside it for its first 13 minutes, and the views 64 seconds. For each name the lock check compared the project with the locked limits, the whole bench and the
test cases (0 of 33 locked files missing or changed, 0 pending rows), and the record check held each
configuration to its rows of runs/signoff.csv (unbrx: signoff12; unbrx_compact: signoff13c; unbrx_fast:
signoff14f).

The three verdicts are SIGNOFF PASS, each with 30 checks passed, and every own script passed for each at its
period.

- unbrx: the 83.3 MHz netlist and the routed DEF are byte for byte release 1.3's. Every hand-off view has release
  1.3's checksum but the GDS, which has release 1.3's size and differs only in the date fields of its library and
  structure records (BGNLIB, BGNSTR).
- unbrx_compact: the routed DEF is byte for byte release 1.3's (signoff13c's), and the views are release 1.3's
  but for the GDS's date fields in the same way.
- unbrx_fast: the routed DEF is byte for byte signoff14f's and the first build's, and so are its views but for
  the GDS's date fields.

unbrx
-----

Own scripts::

    PASS unbrx route-clocks (9 s)
    PASS unbrx gray-check (8 s)
    PASS unbrx marker-latency (18 s)
    PASS unbrx align-seeds (72 s)
    PASS unbrx gate-check (9 s)
    PASS unbrx group-gate-check (7 s)
    PASS unbrx sram-access (16 s)
    PASS unbrx scan-sim-final (38 s)
    PASS unbrx sim-four-state (26 s)
    PASS unbrx floorplan-check-final (27 s)
    PASS unbrx eqcheck-final (14 s)
    own scripts of unbrx: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  bench        19 of 19 items passed, 83 s
    PASS  crossings    9 of 9 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  placement    4 of 4 items passed, 291 s
    PASS  antenna      1 of 1 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   28 of 28 items passed, 408 s
    PASS  corners      15 of 15 items passed, 410 s
    PASS  slack        66 of 66 items passed, 413 s
    PASS  grid         7 of 7 items passed, 461 s
    PASS  clocks       15 of 15 items passed, 631 s
    PASS  constrained  26 of 26 items passed, 631 s
    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  sdc          37 of 37 items passed, 631 s
    PASS  routing      6 of 6 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 853 s
    PASS  lvs          11 of 11 items passed, 1305 s
    PASS  macros       11 of 11 items passed, 1501 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  mutants      2 of 2 items passed, 1857 s
    PASS  power        7 of 7 items passed, 1862 s
    PASS  gatesim      22 of 22 items passed, 1928 s
    PASS  ir           2 of 2 items passed, 1946 s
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
    PASS unbrx_compact marker-latency (9 s)
    PASS unbrx_compact align-seeds (60 s)
    PASS unbrx_compact gate-check (8 s)
    PASS unbrx_compact group-gate-check (10 s)
    PASS unbrx_compact sram-access (16 s)
    PASS unbrx_compact scan-sim-final (20 s)
    PASS unbrx_compact sim-four-state (31 s)
    PASS unbrx_compact floorplan-check-final (23 s)
    PASS unbrx_compact eqcheck-final (17 s)
    own scripts of unbrx_compact: 0 failed

Sign-off, with the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  bench        19 of 19 items passed, 94 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  crossings    9 of 9 items passed, 165 s
    PASS  antenna      1 of 1 items passed, 215 s
    PASS  grid         7 of 7 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 399 s
    PASS  electrical   28 of 28 items passed, 403 s
    PASS  corners      15 of 15 items passed, 405 s
    PASS  slack        66 of 66 items passed, 409 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  macros       11 of 11 items passed, 436 s
    PASS  constrained  26 of 26 items passed, 688 s
    PASS  clocks       15 of 15 items passed, 688 s
    PASS  exceptions   3 of 3 items passed, 688 s
    PASS  sdc          37 of 37 items passed, 688 s
    PASS  routing      6 of 6 items passed, 790 s
    PASS  lvs          11 of 11 items passed, 1002 s
    PASS  rtl          7 of 7 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1758 s
    PASS  gatesim      22 of 22 items passed, 1781 s
    PASS  power        7 of 7 items passed, 1821 s
    PASS  ir           2 of 2 items passed, 1877 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

unbrx_fast
----------

Own scripts, at 10.0 ns::

    PASS unbrx_fast route-clocks (4 s)
    PASS unbrx_fast gray-check (4 s)
    PASS unbrx_fast marker-latency (9 s)
    PASS unbrx_fast align-seeds (42 s)
    PASS unbrx_fast gate-check (6 s)
    PASS unbrx_fast group-gate-check (8 s)
    PASS unbrx_fast sram-access (10 s)
    PASS unbrx_fast scan-sim-final (19 s)
    PASS unbrx_fast sim-four-state (24 s)
    PASS unbrx_fast floorplan-check-final (25 s)
    PASS unbrx_fast eqcheck-final (13 s)
    own scripts of unbrx_fast: 0 failed

Sign-off, with the release bars::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  bench        19 of 19 items passed, 130 s
    PASS  crossings    9 of 9 items passed, 170 s
    PASS  antenna      1 of 1 items passed, 381 s
    PASS  grid         7 of 7 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  placement    4 of 4 items passed, 461 s
    PASS  macros       11 of 11 items passed, 618 s
    PASS  lvs          11 of 11 items passed, 960 s
    PASS  parasitics   3 of 3 items passed, 1255 s
    PASS  electrical   28 of 28 items passed, 1256 s
    PASS  corners      15 of 15 items passed, 1256 s
    PASS  slack        66 of 66 items passed, 1257 s
    PASS  routing      6 of 6 items passed, 1323 s
    PASS  rtl          7 of 7 items passed, 1395 s
    PASS  constrained  26 of 26 items passed, 1539 s
    PASS  clocks       15 of 15 items passed, 1539 s
    PASS  exceptions   3 of 3 items passed, 1539 s
    PASS  sdc          37 of 37 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  power        7 of 7 items passed, 1699 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  ir           2 of 2 items passed, 1785 s
    PASS  gatesim      22 of 22 items passed, 1790 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS unbrx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals of unbrx_fast, with the standard cells' power held to at most 60.0 mW::

    macro_area_um2 2.467e+06 (at least 2.467e+06)
    bench_symbol_cycles 6.153e+05 (at most 8.33e+05)
    bench_tracked_bursts 64 (at least 64)
    bench_hypotheses_per_read/min 1 (at least 1)
    bench_hypotheses_per_read/max 1 (at most 4)
    detection_margin 0 (at least 0)
    die_area_um2/min 6.668e+06 (at least 6.66e+06)
    die_area_um2/max 6.668e+06 (at most 6.67e+06)
    cell_power_mw 56.984 (at most 60)
    macro_power_mw 39.076 (at most 72)

Main figures of the 100 MHz grade beside unbrx
----------------------------------------------

Every figure of each report equals that of the same configuration's earlier run (the first build of this release
for unbrx and unbrx_compact, whose layouts are release 1.3's, and signoff14f for unbrx_fast) but the time the RTL
simulation took, and the record check held each to its record run. Clock and Gray bus figures are
from the own scripts, and power by unit from flow/power_report.py (runs/power/power14f_fast.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx (83.3 MHz)
     - unbrx_fast (100 MHz)
   * - core_clk period
     - 12.0 ns
     - 10.0 ns
   * - die, utilization routed
     - 3,258.40 x 2,046.40 um, 49.5%
     - the same die, 49.6%
   * - cells synthesized (sign-off count), placed (hold buffers)
     - 40,666 and 54,447 (127)
     - 42,339 and 57,577 (155)
   * - cell area and wire length
     - 710,613 um2 and 3.43 m
     - 718,007 um2 and 3.41 m
   * - setup slack, worst
     - +0.617 ns (func and capture, ss)
     - +0.558 ns (func and capture, ss)
   * - hold slack, worst
     - +0.091 ns (shift, ff, reg_wdata[3])
     - +0.090 ns (shift, ff, reg_addr[0])
   * - core_clk insertion and skew, ss / tt / ff
     - 3.69 / 0.65, 2.08 / 0.36, 1.42 / 0.24 ns
     - 3.73 / 0.69, 2.07 / 0.38, 1.41 / 0.26 ns
   * - mean core_clk arrival at ss
     - 3.45 ns
     - 3.47 ns
   * - lane insertion and skew at ss
     - 1.27 to 1.75 and 0.13 to 0.20 ns
     - 1.20 to 1.70 and 0.13 to 0.18 ns
   * - clock pin slew at tt
     - 135.4 ps
     - 134.3 ps
   * - Gray buses, worst delay at ss / tt / ff
     - 0.97 / 0.48 / 0.31 ns
     - 1.27 / 0.65 / 0.41 ns
   * - Gray bus bit spread at ss / tt / ff
     - 0.22 / 0.10 / 0.07 ns
     - 0.51 / 0.26 / 0.16 ns
   * - marker to aligned sample, worst of 64 seeds (limit)
     - 107.6 ns (174.4 ns)
     - 89.9 ns (164.4 ns)
   * - aligned samples, worst of 80 runs
     - 2,513 cycles
     - 2,996 cycles
   * - symbol at full load
     - 615,120 cycles
     - 615,296 cycles
   * - power, cells, SRAMs (lanes streaming)
     - 87.42, 48.84, 38.59 mW
     - 96.06, 56.98, 39.08 mW
   * - static IR drop, worst rail
     - 0.42 mV (0.023%)
     - 0.43 mV (0.024%)
   * - coverage, lines and branches; mutants caught
     - 98.5% and 95.9%; 96.7% and 90%
     - the same, with the same survivors

Power by unit, at the operating load (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - unbrx
     - unbrx_fast
   * - u_sample_buffer (SRAMs 26.81 mW of it in unbrx_fast)
     - 28.74
     - 29.65
   * - u_engine
     - 16.96
     - 19.70
   * - clock tree above the gates
     - 12.21
     - 14.18
   * - u_detector
     - 10.43
     - 11.72
   * - u_conditioner
     - 8.86
     - 9.89
   * - u_demodulator
     - 4.67
     - 4.76
   * - u_deskew, u_reg_port, top
     - 2.81
     - 3.39
   * - lane receivers
     - 2.65
     - 2.69

Worst paths per mode
--------------------

The worst path of each mode at ss and ff, recovery and removal aside, comes from the sign-off command's timing
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under build/signoff/full, build/compact/signoff/full and
build/fast/signoff/full). The release run's reports are byte for byte those of the first build, where the paths
were read, in all three configurations. Arrival and required times
count from the launching edge at the clock port, so they include the clock's insertion delay. Clock arrivals are
given at the registers' clock pins, and "returned" is the common-path pessimism that the timer gives back. In
none of the three builds is a mode's worst setup path a bounded crossing (set_max_delay), so the crossings' worst
is noted below each table with the lane clocks' worst hold. For the wire delay and the placement of each path we
timed the same start and end on the routed database with the sign-off SPEF and SDC, which reproduces the sign-off
slacks to within 0.01 ns in func mode and 0.03 ns in shift mode. Where the tables give a wire delay, it is the
wires' own RC delay. A long wire otherwise shows as load on its driver.

unbrx
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 10 30

   * - mode, corner
     - check
     - start and end
     - slack
     - what limits it
   * - func, ss
     - setup
     - u_engine.job_block[13] to u_engine.start_bank[1], both core_clk
     - +0.617 ns
     - seven full adders in the start bank arithmetic (the block number's base-4 digit sum), 0.90 to 1.10 ns each
       at ss, among 15 levels after a 0.92 ns clock to Q. The cells lie within 40 um of each other and the wires
       take under 0.01 ns. Both ends hang on tap 19_11: launch clock 3.646 ns, capture clock 3.259 ns, 0.309 ns
       returned, setup time 0.643 ns. Arrival 13.948 ns against 14.565 ns
   * - func, ss
     - hold
     - u_demodulator.u_slots.opened[53][4] to opened[52][4]
     - +0.512 ns
     - Q straight to D in the slot ring, 13 um apart (0.627 ns). The capture clock is 0.518 ns later than the
       launch clock (3.726 against 3.208 ns), 0.255 ns returned. Arrival 3.835 ns against 3.324 ns, so hold is
       easy at ss
   * - func, ff
     - setup
     - scan_in[11] to u_demodulator.u_slots.received[1][0] (a scan data pin, timed on its functional budget)
     - +4.426 ns
     - the 6.0 ns input budget, half the period, from the reference register's arrival (1.398 ns). Seven
       repeaters carry the pin 3.2 mm across the die in 0.84 ns, 0.14 ns of it wire. Arrival 8.237 ns against
       12.663 ns
   * - func, ff
     - hold
     - u_demodulator.u_slots.opened[8][2] to u_sample_buffer.bank_write_address[4] (scan data pin)
     - +0.097 ns
     - a scan hop, Q straight to the next register of the chain 10 um away (0.196 ns). The capture clock is 0.214
       ns later (1.451 against 1.237 ns), 0.106 ns returned. Arrival 1.433 ns against 1.336 ns
   * - shift, ss
     - setup
     - u_detector.u_fft_memory.u_macro (falling edge) to u_detector.u_fft_memory.read_data[31]
     - +22.411 ns
     - the SRAM's read from the falling edge in scan_clk's 50 ns period (clock pin at 29.262 ns): 0.47 ns in the
       macro and two inverters over about 490 um. Arrival 30.358 ns against 52.770 ns
   * - shift, ss
     - hold
     - u_demodulator.u_slots.opened[53][4] to opened[52][4]
     - +0.512 ns
     - as in func, with scan_clk behind the clock multiplexer (launch 3.776 ns, capture 4.365 ns)
   * - shift, ff
     - setup
     - u_sample_buffer.u_bank2.u_macro to u_sample_buffer.u_bank2.read_data[31]
     - +23.643 ns
     - as at ss (arrival 27.276 ns against 50.919 ns)
   * - shift, ff
     - hold
     - reg_wdata[3] to u_reg_port.write_data[3]
     - +0.091 ns
     - the port's 0.0 ns minimum input delay counts from the reference register's scan_clk arrival (1.372 ns).
       The capturing register's clock arrives 0.225 ns later, and the pin reaches D through two inverters and a
       hold buffer in 0.19 ns (arrival 1.620 ns against 1.529 ns)
   * - capture, ss
     - setup
     - u_engine.job_block[13] to u_engine.start_bank[1]
     - +0.617 ns
     - as in func
   * - capture, ss
     - hold
     - u_demodulator.u_slots.opened[53][4] to opened[52][4]
     - +0.512 ns
     - as in func
   * - capture, ff
     - setup
     - scan_in[11] to u_demodulator.u_slots.received[1][0]
     - +4.426 ns
     - as in func
   * - capture, ff
     - hold
     - u_demodulator.u_slots.opened[8][2] to u_sample_buffer.bank_write_address[4]
     - +0.097 ns
     - as in func

The bounded crossings' worst setup at ss is the deskew read of lane 2's storage (u_lane_rx2.entries[18] to
u_deskew.view_head[35]), +1.892 ns against its 6.0 ns bound. The lane clock groups' worst hold at ff is +0.163 ns
(u_clock_reset.u_lane_reset_sync0.stage1 to stage2).

unbrx_compact
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 10 30

   * - mode, corner
     - check
     - start and end
     - slack
     - what limits it
   * - func, ss
     - setup
     - u_sample_buffer.sample_count[9] to u_demodulator.u_slots.waiting[63], both core_clk
     - +0.196 ns
     - the slot ring's frame timeout check, 19 levels. A 10-bit subtraction from bit 9 of the sample count takes
       seven full adders, six of them fa_1 at 0.90 to 1.09 ns each at ss. The compare with frame_timeout and the
       waiting flag follow, with a buf_4 driving 94 fF over 356 um to the ring's tail (0.51 ns). The wires take
       0.02 ns. Launch clock 3.547 ns, capture clock 3.072 ns, 0.179 ns returned. Arrival 14.333 ns against
       14.528 ns (see below)
   * - func, ss
     - hold
     - u_detector.u_datapath.code_delayed[7] to code_aligned[7]
     - +0.531 ns
     - Q straight to D, 22 um apart (0.602 ns). The capture clock is 0.437 ns later (3.595 against 3.159 ns),
       0.218 ns returned. Arrival 3.761 ns against 3.229 ns
   * - func, ff
     - setup
     - scan_in[9] to u_engine.u_admission.difference[20] (a scan data pin, timed on its functional budget)
     - +4.293 ns
     - the 6.0 ns input budget from the reference register's arrival (1.349 ns). Seven repeaters over 2.7 mm take
       0.90 ns, 0.11 ns of it wire. Arrival 8.294 ns against 12.587 ns
   * - func, ff
     - hold
     - u_demodulator.u_slots.active[42][1] to active[41][1]
     - +0.113 ns
     - Q straight to D in the slot ring, 12 um apart (0.200 ns). The capture clock is 0.193 ns later (1.372
       against 1.179 ns), 0.101 ns returned. Arrival 1.378 ns against 1.266 ns
   * - shift, ss
     - setup
     - u_detector.u_fft_memory.u_macro (falling edge) to u_detector.u_fft_memory.read_data[30]
     - +22.513 ns
     - the SRAM's read from the falling edge in scan_clk's 50 ns period (clock pin at 29.059 ns), 0.47 ns in the
       macro and two inverters over about 480 um. Arrival 30.146 ns against 52.659 ns
   * - shift, ss
     - hold
     - frame_ready to u_demodulator.u_frame.frame_valid
     - +0.490 ns
     - the port's 0.0 ns minimum input delay from the reference register's scan_clk arrival (3.529 ns). The
       capturing register's clock arrives 0.690 ns later, and three gates take 1.01 ns (arrival 4.563 ns against
       4.074 ns)
   * - shift, ff
     - setup
     - u_detector.u_fft_memory.u_macro to u_detector.u_fft_memory.read_data[30]
     - +23.690 ns
     - as at ss (arrival 27.222 ns against 50.912 ns)
   * - shift, ff
     - hold
     - reg_wdata[26] to u_reg_port.write_data[26]
     - +0.071 ns
     - the port's 0.0 ns minimum input delay from the reference register's scan_clk arrival (1.340 ns). The
       capturing register's clock arrives 0.177 ns later, and the pin reaches D through its input delay cell in
       0.17 ns (arrival 1.528 ns against 1.456 ns)
   * - capture, ss
     - setup
     - u_sample_buffer.sample_count[9] to u_demodulator.u_slots.waiting[63]
     - +0.196 ns
     - as in func
   * - capture, ss
     - hold
     - u_detector.u_datapath.code_delayed[7] to code_aligned[7]
     - +0.531 ns
     - as in func
   * - capture, ff
     - setup
     - scan_in[9] to u_engine.u_admission.difference[20]
     - +4.293 ns
     - as in func
   * - capture, ff
     - hold
     - u_demodulator.u_slots.active[42][1] to active[41][1]
     - +0.113 ns
     - as in func

The bounded crossings' worst setup at ss is u_lane_rx2.entries[21] to u_deskew.view_head[38], +2.071 ns against
its 6.0 ns bound. The lane clock groups' worst hold at ff is +0.157 ns (u_clock_reset.u_lane_reset_sync2.stage1 to
stage2).

unbrx_fast
~~~~~~~~~~

core_clk has a period of 10.0 ns here, and scan_clk keeps its 50 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 10 30

   * - mode, corner
     - check
     - start and end
     - slack
     - what limits it
   * - func, ss
     - setup
     - u_engine.hypothesis[0].u_datapath.u_mixer0.integral_im[14] to u_engine.best_reference[14], both core_clk
     - +0.559 ns
     - the 17-bit sum of the previous and current symbol values for the best reference, entered at bit 2 of the
       mixer's symbol. Seven gates of carry logic and six full adders (0.36 to 0.98 ns each at ss) make 15
       levels after a 1.30 ns clock to Q (sedfxtp_2 driving 36 fF). The wires take under 0.01 ns over 291 um.
       The launch clock passes a tap delay cell (3.818 ns) and the capture clock does not (3.218 ns). The two
       part at the H-tree's second level, so only 0.185 ns is returned, and the enable flop's setup time is
       0.889 ns. Arrival 11.596 ns against 12.154 ns
   * - func, ss
     - hold
     - u_demodulator.u_slots.opened[3][1] to opened[2][1]
     - +0.557 ns
     - Q straight to D in the slot ring, 48 um apart (0.711 ns). The capture clock is 0.565 ns later (3.683
       against 3.118 ns), 0.235 ns returned. Arrival 3.829 ns against 3.273 ns
   * - func, ff
     - setup
     - frame_ready to u_demodulator.u_frame.frame_data[3]
     - +2.726 ns
     - the ready input's 6.0 ns budget from the reference register's arrival (1.409 ns) in the 10.0 ns period.
       Six gates take 0.54 ns, among them a buf_8 with a fanout of 21. Arrival 7.964 ns against 10.689 ns
   * - func, ff
     - hold
     - u_demodulator.u_slots.opened[3][1] to opened[2][1]
     - +0.117 ns
     - as at ss. The capture clock is 0.212 ns later (1.412 against 1.199 ns), 0.098 ns returned. Arrival
       1.421 ns against 1.304 ns
   * - shift, ss
     - setup
     - u_sample_buffer.u_bank2.u_macro (falling edge) to u_sample_buffer.u_bank2.read_data[31]
     - +22.465 ns
     - the SRAM's read from the falling edge in scan_clk's 50 ns period (clock pin at 29.237 ns), 0.47 ns in the
       macro and two inverters over about 430 um. Arrival 30.317 ns against 52.783 ns
   * - shift, ss
     - hold
     - frame_ready to u_demodulator.u_frame.frame_valid
     - +0.408 ns
     - the port's 0.0 ns minimum input delay from the reference register's scan_clk arrival (3.672 ns). The
       capturing register's clock arrives 0.605 ns later, and four gates take 0.84 ns (arrival 4.542 ns against
       4.134 ns)
   * - shift, ff
     - setup
     - u_sample_buffer.u_bank2.u_macro to u_sample_buffer.u_bank2.read_data[30]
     - +23.629 ns
     - as at ss (arrival 27.328 ns against 50.957 ns)
   * - shift, ff
     - hold
     - reg_addr[0] to u_reg_port.address[0]
     - +0.090 ns
     - the port's 0.0 ns minimum input delay from the reference register's scan_clk arrival (1.389 ns). The
       capturing register's clock arrives 0.260 ns later, and the pin reaches D through five cells, a hold
       buffer among them, in 0.28 ns (arrival 1.738 ns against 1.648 ns)
   * - capture, ss
     - setup
     - u_engine.hypothesis[0].u_datapath.u_mixer0.integral_im[14] to u_engine.best_reference[14]
     - +0.559 ns
     - as in func
   * - capture, ss
     - hold
     - u_demodulator.u_slots.opened[3][1] to opened[2][1]
     - +0.557 ns
     - as in func
   * - capture, ff
     - setup
     - frame_ready to u_demodulator.u_frame.frame_data[3]
     - +2.726 ns
     - as in func
   * - capture, ff
     - hold
     - u_demodulator.u_slots.opened[3][1] to opened[2][1]
     - +0.117 ns
     - as in func

The bounded crossings' worst setup at ss is u_lane_rx2.entries[134] to u_deskew.view_head[49], +1.683 ns against
its 6.0 ns bound. The lane clock groups' worst hold at ff is +0.174 ns (u_lane_rx2.u_read_gray_sync.stage1[4] to
stage2[4]).

The compact build's worst setup path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path is the frame timeout check of the demodulator's slot ring. The block number (sample_count[18:9]) less
the block in which the head slot opened is compared with frame_timeout, and the result sets the waiting flag that
enters the ring's tail. Both outlines lay out the same netlist, and the path has the same 19 levels in both. In
unbrx the same start and end have +1.065 ns, 0.45 ns more than unbrx's own worst path, whose endpoint
(u_engine.start_bank[1]) has +1.000 ns in the compact build. Timed alike on the two routed databases (+1.064 and
+0.195 ns there), the compact path loses 0.87 ns against unbrx's, nearly all of it in cell delay:

.. list-table::
   :header-rows: 1

   * - part of the path
     - unbrx
     - unbrx_compact
     - change
   * - count register and first gate
     - 1.247 ns (Q drives 11 fF, subtraction placed beside it)
     - 1.506 ns (Q drives 31 fF, subtraction 82 um away)
     - +0.259 ns
   * - carry logic and the subtraction's seven full adders
     - 5.991 ns (six fa_2 at 0.75 to 0.76 ns, one fa_1)
     - 6.792 ns (one fa_2, six fa_1, the five resized ones at 0.90 to 0.92 ns)
     - +0.801 ns
   * - compare, waiting flag and the hop to the ring's tail
     - 2.696 ns (two inv_2 over 433 um)
     - 2.468 ns (one buf_4 over 356 um)
     - -0.228 ns
   * - wires' own delay
     - 0.017 ns
     - 0.020 ns
     - +0.003 ns
   * - capture clock ahead of launch, less what is returned
     - 0.262 ns (3.211 against 3.647 ns)
     - 0.296 ns (3.072 against 3.534 ns)
     - +0.034 ns
   * - slack
     - +1.064 ns
     - +0.195 ns
     - -0.869 ns

The adders make the difference. At placement both builds had fa_2 in six of the seven adders. The repair after the
clock tree sizes cells across the whole design for slack and area (2,721 cells went down in the compact build and
2,816 in unbrx, most on paths that met). In the compact build it took five of these six down to fa_1, since on its
placement estimates the path still had +0.61 ns, above that stage's worst of +0.59 ns. Between those estimates and
the sign-off extraction the data path grew 0.26 ns, mostly on the count register's net and the buf_4's 356 um net,
and the two ends' clocks moved 0.16 ns further apart, which left +0.196 ns. In unbrx the same stage
kept the fa_2 cells, with the path at +1.15 ns on its estimates. Neither the logic depth nor the clock explains the
gap. In both builds the count register's tap has a delay cell and the ring's tail hangs on a demodulator gate leaf
of another tap, parting at the H-tree's second level, so the capture clock leads by 0.44 to 0.46 ns in both. The
compact's shorter hop to the ring even gains it 0.23 ns. The next compact path has +0.418 ns
(u_detector.scan_bin[3] to queue_hit_held). In unbrx_fast, synthesized at 10.0 ns, the same start and end have
+1.015 ns. Synthesis at that period buffers the count bit with an inv_8 and maps the subtraction differently (18
levels, 7.74 ns).

Hand-off manifests
------------------

build/handoff/MANIFEST::

    UNBRX hand-off views, configuration unbrx
    commit: d087f38e0dcefb4343e2fa23b39bdd1182043b7f
    sign-off run: build/signoff/full/report.json, verdict PASS release, written 2026-12-22 22:48 UTC
    
    file                            bytes  sha256
    unbrx.gds                   148640178  de09b650fe7cee2db9e401219b27ecafac98b93e31d31ad1f555c80f82a02885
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
    commit: d087f38e0dcefb4343e2fa23b39bdd1182043b7f
    sign-off run: build/compact/signoff/full/report.json, verdict PASS release, written 2026-12-22 23:26 UTC
    
    file                            bytes  sha256
    unbrx.gds                   133931608  790e1e852d6d67362205c068d7a8ac51921fba3a281a17f4cc822a8968b490c5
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

build/fast/handoff/MANIFEST::

    UNBRX hand-off views, configuration unbrx_fast
    commit: d087f38e0dcefb4343e2fa23b39bdd1182043b7f
    sign-off run: build/fast/signoff/full/report.json, verdict PASS release, written 2026-12-23 00:01 UTC
    
    file                            bytes  sha256
    unbrx.gds                   149643052  3fff9f4a47d13d67f8ea98b4fc0979f54b283d8a46206c0855121bd3e656ba07
    unbrx.lef                      110364  5db2c966b1697615a1333cf9a6a9256e14004a02e55779fc7f1a0c2b7083756a
    unbrx.v                       9830014  0343a0f37b918d968b69918df5427ec1cdcbb9714f2e90e66ccaed5cc7253ab6
    unbrx_ss.lib                   560241  50d3a7a6b441a2091d60db938ebee988ef524c14c0d7cd37a999b321a55cb98b
    unbrx_tt.lib                   646980  0314f6fb948b5d77ddf19df6d1eb2fb1fe18e76eb5ca522e97dc276f25d66ada
    unbrx_ff.lib                   661025  33824fc824156089e7fcdc600cc0b598c756c7fda62c90528aa9855b704f35e0
    unbrx_ss.spef                98371543  75dc47d83761d1547a6f490909cea559cedb92132a4af7254d4024c32158432d
    unbrx_tt.spef                95896338  7ec40781a9784da6f4e764e4687e5779c88e16e4d875cffdd2dcb77ecf4f5c26
    unbrx_ff.spef                92577606  e9c7cd2c8132c701d4e00218d044dd9db3e34917283a16f82c8b84ab39c3dd42
    unbrx_func.sdc                 231210  2c5310868a1cd96a2274af6bf5fbedb45b235fe4ef82dcb38d5f8053b4542ec1
    unbrx_shift.sdc                155687  002dd9d7156c6370c639cbd50537970c44c2732bfae705a7b8ce65ba138affbc
    unbrx_capture.sdc              239123  1c1c7fed289e7a6c63eddfcdce24388875982ab57679ccffdd9ab2d3082fdf47

The views of each configuration carry the same file names; the chip top takes one configuration's set as a whole
(doc/integration.rst, sections Compact outline and Speed grade). The LEFs of unbrx and unbrx_fast differ only in
their pins' antenna figures.

Not run, or not checked
-----------------------

- Metal fill and the kit's density rules, in every configuration: left to the chip top (doc/integration.rst,
  section Left to the chip top).
- The SRAM macros' insides (black boxes in drc and lvs), and SRAM timing and power beyond their typical-only views,
  which make those figures estimates.
- equiv and rtl compare with scan_en and scan_mode at 0; in rtl, 32 (unbrx), 35 (unbrx_compact) and 33
  (unbrx_fast) of 35,477 compare points rest on 20,000 random cycles and are not proved, as in the record runs.
- Three mutants survive the mutant check in every configuration (0, 90, 97), as listed in runs/mutants.rst; the
  check's bars pass.
- The fast grade's core_clk skew at ss is 0.691 ns against 0.7 ns, and its standard cells' power 56.98 mW
  against 60.0 mW on the one workload.
