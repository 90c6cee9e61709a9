signoff12: power at the operating load, signed off from a clean checkout of f4dc416
===================================================================================

signoff12 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``f4dc416`` beside the locked
limits, with an empty build folder: the whole flow to GDS, the project's own scripts and the sign-off command in
the func, shift and capture modes at ss, tt and ff. It took 41 minutes at four layout threads and eight sign-off
jobs. It wrote runs/signoff.csv.

The RTL, constraints and flow are release 1.1's, and the routed DEF is byte for byte that of release_1_1. Only the
workload run changed: the four lanes stream through the measured symbol, from 1,399,591 to 8,781,451 ns of the
run, and the conditioner appends 754 words in it (runs/power_operating_load.rst).

Own scripts::

    PASS route-clocks (4 s)
    PASS gray-check (6 s)
    PASS marker-latency (8 s)
    PASS align-seeds (43 s)
    PASS gate-check (6 s)
    PASS group-gate-check (7 s)
    PASS sram-access (12 s)
    PASS scan-sim-final (48 s)
    PASS sim-four-state (28 s)
    PASS floorplan-check-final (31 s)
    PASS eqcheck-final (16 s)
    own scripts: 0 failed

Sign-off, the main lines in the order the checks ended (all 29 passed; the lock compared the limits, and the
record check wrote the figures)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        19 of 19 items passed, 157 s
    PASS  slack        66 of 66 items passed, 497 s
    PASS  clocks       15 of 15 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 1246 s
    PASS  gatesim      22 of 22 items passed, 1782 s
    PASS  power        7 of 7 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 1946 s
    PASS  mutants      2 of 2 items passed, 1976 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=6.1512e+05 ... power_mw=87.422 ... setup_slack_ns=0.61728 hold_slack_ns=0.091444 ... cell_power_mw=48.835
    SIGNOFF PASS unbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals::

    goals | bench_symbol_cycles | 6.1512e+05 (at most 8.33e+05)
    goals | cell_power_mw | 48.835 (at most 50)
    goals | macro_power_mw | 38.588 (at most 72)

The power check annotated 100% of 216,384 pins, with the lane clocks run at 38.138 to 38.144 ns. Its instance
table is byte for byte that of power12a (runs/power/power12a_release_1_1_streaming.txt).

.. list-table:: Against release 1.1 (release_1_1, lanes stopped)
   :header-rows: 1

   * - figure
     - release_1_1
     - signoff12
   * - symbol_cycles
     - 614,140
     - 615,120
   * - power_mw
     - 77.24
     - 87.42
   * - cell_power_mw (goal at most 50.0)
     - 38.74
     - 48.84
   * - macro_power_mw (goal at most 72.0)
     - 38.50
     - 38.59
   * - IR drop, VDD
     - 0.42 mV
     - 0.416 mV
   * - setup and hold slack
     - +0.617 and +0.091 ns
     - +0.617 and +0.091 ns
   * - core_clk insertion and skew at ss
     - 3.69 and 0.65 ns
     - 3.69 and 0.65 ns
   * - clock pin slew at tt
     - 135.4 ps
     - 135.4 ps
   * - coverage, lines and branches
     - 98.5% and 95.9%
     - 98.5% and 95.9%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 90%

The figures after each check are when it ended, in seconds from the start of the command, with eight checks
running at a time. The gatesim and power checks, which run the longer workload on the netlists, ended at 1,782 and
1,857 s (1,790 and 1,663 s in release_1_1) and stayed within the command's time-outs. Nothing failed or was
skipped, and nothing is pending.
