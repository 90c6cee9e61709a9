signoff04: make signoff at commit 1e91007
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``1e91007``: the whole flow to GDS, the
project's own scripts and the sign-off command in the func, shift and capture modes at ss, tt and ff. It took 32
minutes at four layout threads and eight sign-off jobs, about 27 of them in the sign-off command, and gave
SIGNOFF PASS. The build holds every closure change since signoff03: the outline fixed at freeze, the lane clock
roots without delay cells and the lane registers listed as pin-timed offsets (route10), the RTL fix for a track
refused in its payload and for contexts freed while the detector is busy, and slew and capacitance repaired
with a 10% margin in the ECO stage (route11). The routed DEF is byte for byte the one that route11 built from the
same inputs in another folder.

The clone lay outside the project's parent folder, so the lock check had nothing to compare (N/A below). The
lock copy in signoff/ is unchanged since it was last compared; the release run compares it (runs/release_1_0.rst).

Own scripts::

    PASS route-clocks (4 s)
    PASS gray-check (6 s)
    PASS marker-latency (8 s)
    PASS align-seeds (29 s)
    PASS gate-check (4 s)
    PASS scan-sim-final (22 s)
    PASS sim-four-state (9 s)
    PASS floorplan-check-final (27 s)
    PASS eqcheck-final (12 s)
    own scripts: 0 failed

Sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (the locked limits were not beside the clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  bench        19 of 19 items passed, 90 s
    PASS  crossings    9 of 9 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   28 of 28 items passed, 362 s
    PASS  placement    4 of 4 items passed, 362 s
    PASS  corners      15 of 15 items passed, 365 s
    PASS  slack        66 of 66 items passed, 368 s
    PASS  grid         7 of 7 items passed, 377 s
    PASS  constrained  26 of 26 items passed, 511 s
    PASS  exceptions   3 of 3 items passed, 511 s
    PASS  clocks       15 of 15 items passed, 511 s
    PASS  sdc          37 of 37 items passed, 512 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  macros       11 of 11 items passed, 698 s
    PASS  power        7 of 7 items passed, 924 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  lvs          11 of 11 items passed, 1133 s
    PASS  gatesim      22 of 22 items passed, 1158 s
    PASS  equiv        6 of 6 items passed, 1171 s
    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  rtl          7 of 7 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1615 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unbrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Notes that the command printed beside passing checks (excerpt)::

    equiv   note: compared only with scan_en = 0, scan_mode = 0
    rtl     note: not a full proof: 41 of 35480 compare points rest on 20000 random cycles
            (u_detector.u_datapath.u_multiplier0.high_product[10], ... and 38 more)
    mutants note: survivor 0 (all): rtl/demodulator_slots.sv:94: u_demodulator.u_slots.received[120] stuck at 1
            in 'received[position] != 3'd0', in the logic of u_demodulator.u_slots.open_next
    mutants note: survivor 90 (control): rtl/engine.sv:824: 'engine_enable != enabled' stuck at 0
    mutants note: survivor 97 (control): rtl/engine.sv:456: the case match for 'if (step == 8'd0) begin'
            inverted, in the logic of u_engine.free_index
    drc     note: density was not checked
    ir      note: static, with ideal supplies: VDD over its 74 pin shapes on met5; VSS over its 74 pin shapes on met5

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func at ss)
     - +0.700 ns
   * - setup slack, shift and capture at ss
     - +22.257 ns and +0.710 ns
   * - hold slack, worst (shift at ff)
     - +0.025 ns
   * - hold slack, func at ss, tt and ff
     - +0.525, +0.215 and +0.108 ns
   * - core_clk mean arrival at ss, tt and ff
     - 3.421, 1.945 and 1.329 ns
   * - clock pin slew at tt, worst
     - 131.8 ps (at most 150)
   * - port register spread, worst
     - 0.366 ns (at most 0.5)
   * - static IR drop
     - 0.773 mV, 0.043%
   * - power of the workload
     - 135.9 mW (SRAMs 71.4 mW, clock 24.2 mW)
   * - synthesized cells, logic cells, registers
     - 36,852, 36,838 and 11,627
   * - placed cells and cell area
     - 49,190 and 653,926 um2
   * - die, core and utilization
     - 3,258.40 x 2,046.40 um (6,667,990 um2), core 6,552,554 um2, 48.6%
   * - wire length and vias
     - 3,077,603 um and 440,582
   * - line and branch coverage
     - 98.5% and 97.9%
   * - mutants caught, all and control
     - 96.7% (29 of 30) and 90.0% (18 of 20)
   * - router and DRC markers
     - 0 and 0

Worst paths per mode
--------------------

From the command's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under build/signoff/full),
the worst path of each mode at ss and ff, recovery and removal aside. Where the worst setup path is a bounded
crossing, the worst register path on the clock is given as well. Arrival and required times count from the
launching edge at the clock pin.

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
     - u_clock_reset.u_lane_reset_sync2.stage2 (lane_clk2) to u_lane_rx2.u_lane_reset_copy.stage1 (core_clk)
     - +0.700 ns
     - the 6.0 ns set_max_delay of the lane reset crossing: arrival 4.658 ns against 5.357 ns, of which two hold
       delay cells take 1.71 ns
   * - func, ss
     - setup
     - u_engine.job_block[17] to u_engine.start_bank[1], both core_clk
     - +0.710 ns
     - eight full adders in the start bank arithmetic, 0.9 to 1.1 ns each at ss; arrival 13.789 ns against
       14.500 ns
   * - func, ss
     - hold
     - u_demodulator.u_slots.opened[2][9] to u_demodulator.u_slots.opened[1][9]
     - +0.525 ns
     - a direct flop-to-flop path; hold is easy at ss
   * - func, ff
     - setup
     - scan_in[9] to u_engine.job_word[25] (a scan data pin, timed on its functional 6.0 ns budget)
     - +4.244 ns
     - the input budget and the scan mux path; nothing near its limit
   * - func, ff
     - hold
     - u_conditioner.u_fir.history[1][12][10] to history[1][11][10]
     - +0.108 ns
     - Q straight to D in the FIR delay line, with the capturing clock 0.19 ns later than the launching one
   * - shift, ss
     - setup
     - u_detector.u_fft_memory.u_macro (falling edge) to u_detector.u_fft_memory.read_data[31]
     - +22.257 ns
     - the SRAM's read from the falling edge in scan_clk's 50 ns period
   * - shift, ss
     - hold
     - reg_wdata[21] to u_reg_port.write_data[21]
     - +0.374 ns
     - the port's 0.0 ns minimum input delay from the reference register's arrival
   * - shift, ff
     - setup
     - u_detector.u_fft_memory.u_macro to u_detector.u_fft_memory.read_data[31]
     - +23.609 ns
     - as at ss
   * - shift, ff
     - hold
     - reg_wdata[21] to u_reg_port.write_data[21]
     - +0.025 ns
     - the port's 0.0 ns minimum input delay counts from the reference register's scan_clk arrival (1.394 ns);
       the capturing register's clock arrives 0.23 ns later, and the pin reaches D through two inverters
       (arrival 1.581 ns against 1.556 ns required)
   * - capture, ss
     - setup
     - u_engine.job_block[17] to u_engine.start_bank[1]
     - +0.710 ns
     - as in func
   * - capture, ss
     - hold
     - u_demodulator.u_slots.opened[2][9] to opened[1][9]
     - +0.525 ns
     - as in func
   * - capture, ff
     - setup
     - scan_in[9] to u_engine.job_word[25]
     - +4.244 ns
     - as in func
   * - capture, ff
     - hold
     - u_conditioner.u_fir.history[1][12][10] to history[1][11][10]
     - +0.108 ns
     - as in func

The lane clock groups' worst hold at ff is +0.175 ns (u_lane_rx1.u_read_gray_sync.stage1[4] to stage2[4]).

Not checked
-----------

Metal density (the command's density rules are off unless configured, and no metal fill is inserted; fill is left
to the chip top, doc/integration.rst), the inside of the SRAM macros (the kit's black boxes in drc and lvs), and
SRAM timing and power beyond their typical-only views, which make those figures estimates. IR drop is fed at all
74 met5 pin shapes of each rail; a chip top that feeds fewer points will see more. equiv and rtl compare with
scan_en and scan_mode at 0; the scan chains are checked by the shift simulation (scan-sim-final). In rtl, 41 of
35,480 compare points (bits of the detector's multiplier) rest on 20,000 random cycles and are not proved.
