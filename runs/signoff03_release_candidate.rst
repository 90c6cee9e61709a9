signoff03: make signoff at commit 9183f88
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``9183f88``: the whole flow to GDS, the
project's own scripts and the sign-off command in the func, shift and capture modes at ss, tt and ff. The layout is
route09's. The flow took about 12 minutes and the sign-off command 59, of which drc took most.

Own scripts::

    PASS route-clocks (11 s)
    PASS gray-check (11 s)
    PASS marker-latency (16 s)
    PASS scan-sim-final (85 s)
    PASS sim-four-state (19 s)
    PASS floorplan-check-final (52 s)
    PASS eqcheck-final (28 s)

Sign-off::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  bench        19 of 19 items passed, 242 s
    PASS  crossings    9 of 9 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 632 s
    PASS  grid         7 of 7 items passed, 677 s
    PASS  parasitics   3 of 3 items passed, 679 s
    PASS  electrical   28 of 28 items passed, 680 s
    PASS  corners      15 of 15 items passed, 692 s
    PASS  slack        66 of 66 items passed, 693 s
    PASS  antenna      1 of 1 items passed, 767 s
    PASS  placement    4 of 4 items passed, 836 s
    PASS  exceptions   3 of 3 items passed, 1337 s
    PASS  clocks       39 of 39 items passed, 1337 s
    PASS  constrained  26 of 26 items passed, 1337 s
    PASS  sdc          37 of 37 items passed, 1338 s
    PASS  macros       11 of 11 items passed, 1535 s
    PASS  routing      6 of 6 items passed, 1744 s
    PASS  power        7 of 7 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  gatesim      22 of 22 items passed, 2077 s
    PASS  lvs          11 of 11 items passed, 2161 s
    PASS  equiv        6 of 6 items passed, 2205 s
    PASS  mutants      2 of 2 items passed, 2330 s
    PASS  rtl          7 of 7 items passed, 2480 s
    PASS  drc          3 of 3 items passed, 3517 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv, which later runs are held to. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func at ss)
     - +0.272 ns
   * - setup slack, shift and capture at ss
     - +22.315 ns and +0.825 ns
   * - hold slack, worst (shift at ff)
     - +0.099 ns
   * - hold slack, func at ss, tt and ff
     - +0.509, +0.216 and +0.107 ns
   * - port register spread, worst
     - 0.918 ns
   * - static IR drop
     - 0.773 mV, 0.043%
   * - power of the workload
     - 135.7 mW (SRAMs 71.4 mW, clock 24.0 mW)
   * - placed cells and cell area
     - 48,535 and 655,820 um2
   * - utilization
     - 48.7%
   * - wire length and vias
     - 3,092,241 um and 441,142
   * - line and branch coverage
     - 98.5% and 97.9%
   * - mutants caught, all and control
     - 96.7% and 90.0%
   * - router and DRC markers
     - 0 and 0

Not checked: metal density (the command's density rules are off unless configured, and no metal fill is
inserted), the inside of the SRAM macros (the kit's black boxes in drc and lvs), and SRAM timing and power beyond
their typical-only views, which make those figures estimates. IR drop is fed at all 74 met5 pin shapes of each
rail; a chip top that feeds fewer points will see more.
