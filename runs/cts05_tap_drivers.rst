cts05 to cts08: tap drivers in parallel
=======================================

cts04 left core_clk at 4.36 ns of insertion against 3.8 ns, because a heavy tap drove up to 19 middle buffers and
each group of leaves hung one stage deeper than the plan allows. These runs rebuilt the local trees and the
upper H-tree on the placement of the same RTL. All figures are from ``make cts-check`` at ss on placement
parasitics, with the SDC's 5% derates.

Changes
-------

- The middle level is gone. A tap's leaves go in groups of at most 12 to tap drivers that hang directly on the
  H-tree's last arm, and the tap buffer of the early clock drives the group nearest to it.
- Levels 1, 2, 4 and 5 of the H-tree get one inverter for each arm, so no inverter drives two long arms. The taps
  are reached at 2.38 ns instead of 2.64 ns (early clock report).
- Gate copies hold 8 flops within 60 um instead of 12 within 80 um, for the clock pin slew limit at typical.
- The balance takes as its target the latest register with every leaf and driver at its fastest size, counts the
  macro clock pins, and legalizes its delay cells at once. In cts06 the legalizer had moved delay cells up to
  139 um from their taps after the balance, and the latest register came out at 3.91 ns against a target of 3.67
  ns.
- scan_clk gets a clock buffer at its pin (its net to the five multiplexers read 0.80 ns of slew against 0.75).
- Each scan chain is taken backwards, so it ends beside scan_out. In cts05 chain 9 ended 3 mm from its pin, and
  repair strung a chain of inverters on it that ended at -3.2 ns of setup slack in functional mode.

Results
-------

.. list-table:: core_clk at ss, placement parasitics (ns)
   :header-rows: 1

   * - run
     - insertion
     - skew
     - setup WNS
     - hold WNS ss / ff
   * - cts04
     - 4.359
     - 0.559
     - 0.003
     - 0.441 / 0.077
   * - cts05
     - 3.904
     - 0.709
     - -3.199
     - 0.388 / 0.071
   * - cts07
     - 3.797
     - 0.591
     - 0.002
     - 0.395 / 0.089
   * - cts08
     - 3.732
     - 0.527
     - 0.036
     - 0.488 / 0.084

The lane clocks stayed within 1.16 to 1.65 ns and 0.13 to 0.16 ns. The placement estimate turned out optimistic
once the design was routed (route03 to route08).
