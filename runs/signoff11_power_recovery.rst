signoff11: power recovery signed off from a clean checkout of 00abb3c
=====================================================================

signoff11 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``00abb3c`` beside the locked
limits, with an empty build folder: the whole flow to GDS, the project's own scripts and the sign-off command in
the func, shift and capture modes at ss, tt and ff. It took 47 minutes at four layout threads and eight sign-off
jobs, with the CI run of bd5b7d4 beside it. It wrote runs/signoff.csv and the pictures in runs/.

The RTL is release 1.0's with the power recovery: 44 gates in the conditioner, whose rings became arrays, gates on
the detector queue storage and the engine mask, and a gate on each SRAM port. The flow adds the port hold repair and
the synchronizer exceptions of route12. Power is measured over the symbol at full load of the workload run
(1,350,403 to 8,720,419 ns), as the locked limits now ask.

Own scripts::

    PASS route-clocks (4 s)
    PASS gray-check (5 s)
    PASS marker-latency (9 s)
    PASS align-seeds (50 s)
    PASS gate-check (6 s)
    PASS group-gate-check (7 s)
    PASS sram-access (6 s)
    PASS scan-sim-final (36 s)
    PASS sim-four-state (20 s)
    PASS floorplan-check-final (25 s)
    PASS eqcheck-final (11 s)
    own scripts: 0 failed

Sign-off, the main lines in the order the checks ended (all 29 passed; the lock compared the limits, and the
record check wrote the figures)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        19 of 19 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  slack        66 of 66 items passed, 473 s
    PASS  rtl          7 of 7 items passed, 644 s
    PASS  clocks       15 of 15 items passed, 822 s
    PASS  power        7 of 7 items passed, 1518 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=77.242 period_ns=12 setup_slack_ns=0.61728 hold_slack_ns=0.091444 ... cell_power_mw=38.739
    SIGNOFF PASS unbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals::

    goals | cell_power_mw | 38.739 (at most 50)
    goals | macro_power_mw | 38.503 (at most 72)

Power by unit
-------------

From runs/power/power11_signoff11.txt (flow/power_report.py on the sign-off instance table, against power00, the
release 1.0 layout over the same window). Logic cells carry numbered names after synthesis and count to "top".

.. list-table:: Power over the full-load symbol (mW)
   :header-rows: 1

   * - unit
     - release 1.0
     - signoff11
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
   * - total
     - 137.09
     - 77.24

The flops fell from 36.0 to 13.7 mW and the leaf buffers from 6.6 to 2.3 mW. The tap drivers rose from 3.9 to
4.9 mW, because the gates' copies make more leaves (145 tap drivers against 113), and the logic from 5.2 to 6.2 mW
with the conditioner's read multiplexers, which follow the slot counter.

Main figures against release 1.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - signoff11
   * - setup slack, worst
     - +0.700 ns (func, ss)
     - +0.617 ns (func and capture, ss)
   * - hold slack, worst
     - +0.025 ns (shift, ff)
     - +0.091 ns (shift, ff, reg_wdata[3])
   * - core_clk insertion and skew at ss
     - 3.65 and 0.66 ns
     - 3.69 and 0.65 ns
   * - lane insertion and skew at ss
     - 1.21 to 1.81 and 0.13 to 0.23 ns
     - 1.27 to 1.75 and 0.13 to 0.20 ns
   * - clock pin slew at tt
     - 131.8 ps
     - 135.4 ps
   * - static IR drop
     - 0.77 mV
     - 0.42 mV
   * - synthesized cells, placed cells
     - 36,861 and 49,190
     - 40,680 and 54,447
   * - clock gates of the RTL, leaf copies
     - 3 and 1,112
     - 67 and 1,561
   * - hold cells
     - 201
     - 127
   * - cell area, utilization, wire
     - 653,926 um2, 48.6%, 3.08 m
     - 710,613 um2, 49.5%, 3.43 m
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

- Metal fill and the density rules: left to the chip top.
- The SRAMs' insides (black boxes in drc and lvs), and SRAM timing and power beyond their typical-only views.
- equiv and rtl compare with scan_en and scan_mode at 0; in rtl, 32 of 35,477 compare points rest on 20,000
  random cycles. The scan chains are checked by the shift simulation on the routed netlist.
- The mutant check's survivors are the same three as in release 1.0 (0, 90, 97).
- In the full-load symbol no lane samples arrive, so the conditioner's gates stay closed there; the group gate
  check opens every gate in the conditioner and frames runs.
