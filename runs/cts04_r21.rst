cts04: the clock tree on r21
============================

This is the flow as committed (``make cts``), run on the r21 placement. The hook put 766 gate copies at leaf
level (at most 12 flops within 80 um), moved every core sink to its nearest tap, built 161 middle buffers and
378 leaf buffers below the taps with 136 delay cells, and left the lane trees to the tree builder. Since global
placement, 46 of 4,093 free core flops had moved nearer to another tap, and they were moved to it. The whole
step took 2.5 minutes on four threads.

Clocks
------

From ``make cts-check``, at each corner on placement parasitics with the SDC's 5% derates:

.. list-table:: Insertion and skew (ns)
   :header-rows: 1

   * - clock
     - insertion ss
     - skew ss
     - insertion ff
     - skew ff
     - target
   * - core_clk
     - 4.359
     - 0.559
     - 1.808
     - 0.239
     - 3.8, 0.7
   * - lane_clk0
     - 1.314
     - 0.165
     - 0.516
     - 0.069
     - 3.0, 0.5
   * - lane_clk1
     - 1.229
     - 0.099
     - 0.477
     - 0.042
     - 3.0, 0.5
   * - lane_clk2
     - 1.308
     - 0.163
     - 0.514
     - 0.067
     - 3.0, 0.5
   * - lane_clk3
     - 1.556
     - 0.101
     - 0.604
     - 0.040
     - 3.0, 0.5

The check fails on core_clk insertion at ss and passes everything else::

    core_clk   latest u_engine.job_block\[9\]$_DFFE_PP0P_/CLK 4.359, earliest u_demodulator.new_reference\[5\]$_DFFE_PP0P_/CLK 3.631
    clock check: 1 of 5 clocks miss their targets at ss

The taps are reached at 2.59 to 2.64 ns, and the local trees take up to 1.72 ns against the 1.10 ns that the
early clock record allows them. The heaviest taps lie over the packed middle and east of the band (tap 9 with
1,373 free flops, taps 17 to 22 with 590 to 930 gated flops each), where a tap buffer drives 11 to 19 middle
buffers and delay cells. Lighter taps are slowed to the same arrival, which keeps the skew within its budget.

At typical, 1,051 of 11,644 register clock pins have a slew over 150 ps, the worst 0.175 ns behind gate copies
in the engine.

Timing after repair
-------------------

.. list-table:: Functional mode, placement parasitics
   :header-rows: 1

   * - figure
     - r21 placed (ideal clocks)
     - cts04 ss
     - cts04 ff
   * - setup WNS (ns)
     - 0.685
     - 0.003
     - 3.878
   * - setup TNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - hold WNS (ns)
     - 0.483
     - 0.441
     - 0.077
   * - cells
     - 46,764
     - 48,993
     -
   * - cell area (um2)
     - 621,988
     - 652,547
     -

The worst setup end is the lane storage array read under its 6.0 ns bound (``u_deskew.view_head[21]``, +0.03 ns),
and the worst core_clk path keeps 0.32 ns. Hold repair added 500 buffers. Most of them serve hold checks that
the flow SDC times on scan_clk between the lane storage arrays and the deskew (cts02). With that path's hold
check removed for every clock in a trial copy of the flow SDC, the same run needed 45 hold buffers, ended at
+0.106 ns setup WNS and 48,400 cells, with the same clocks. The constraint change is proposed, not made.

The netlist, with the gate copies hung back on their originals, was proved equal to the RTL of commit 7245953 in
19 s (``make eqcheck-cts``).

Not run: routing, extracted parasitics, sign-off's own equivalence and timing, and the scan shift simulation on
this netlist. The hold checks of the five clock multiplexer selects in the flow SDC stay at -22.6 ns.
