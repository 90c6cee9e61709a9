fast02: clock tree, routing and sign-off of the 100 MHz grade
===============================================================

The grade's netlist of fast01 went through the release outline's flow unchanged: the same floorplan, grid, scan
chains (restitched on its own placement), H-tree and local trees, with the tree's repair and the ECO reading the
grade's flow SDC at 10.0 ns. The figures below are from run signoff14f, ``make CONFIG=unbrx_fast signoff-config
SIGNOFF_ARGS=--record`` in a clean checkout of commit ``cbe3138``, whose routed DEF is byte for byte the one of
the first build. The release run repeats them (runs/release_1_4.rst).

Clock tree
----------

``make CONFIG=unbrx_fast route-clocks`` on the extracted wires with the 5% derates:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at ss (tt, ff)
     - skew at ss (tt, ff)
     - unbrx at ss
   * - core_clk
     - 3.73 ns (2.07, 1.41)
     - 0.69 ns (0.38, 0.26)
     - 3.69 ns, 0.65 ns
   * - lane_clk0 to 3
     - 1.20 to 1.70 ns (0.65 to 0.93)
     - 0.13 to 0.18 ns
     - 1.27 to 1.75 ns, 0.13 to 0.20 ns

The tree is the release outline's, and its figures move by tens of picoseconds. core_clk's latest register is
a mixer integral (u_engine.hypothesis[0].u_datapath.u_mixer0.integral_re[1], 3.728 ns at ss) and its earliest a
slot flag of the demodulator (2.929 ns); the skew of 0.691 ns leaves 9 ps to the 0.7 ns target, against 52 ps in
unbrx. The clock pins' slew at tt is 134.3 ps and the mean core_clk arrival at ss 3.475 ns (unbrx 3.45 ns).

Routing
-------

Global routing starts with 920 tracks of overflow on 824 gcell edges and ends with 8 edges over the adjusted
capacity, each with free tracks left. The tightest area is at (2,291, 828) um, 108% of what detailed routing can
fill, and 0.1% of the die is above 100%. Detailed routing left no violation and
no antenna fault.

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx
     - unbrx_fast
   * - placed cells, without fill and taps
     - 54,447
     - 57,577
   * - hold buffers
     - 127
     - 155
   * - cell area, utilization
     - 710,613 um2, 49.5%
     - 718,007 um2, 49.6%
   * - wire
     - 3.43 m
     - 3.41 m
   * - global route, edges over capacity at the end
     - 5
     - 8

Sign-off
--------

signoff14f gave SIGNOFF PASS for unbrx_fast with 29 checks passed and the record written, and every own script
passed at 10.0 ns. The worst paths of each mode are in runs/release_1_4.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx (12.0 ns)
     - unbrx_fast (10.0 ns)
   * - setup slack, worst (func and capture, ss)
     - +0.617 ns
     - +0.558 ns
   * - hold slack, worst (shift, ff)
     - +0.091 ns
     - +0.090 ns (reg_addr[0])
   * - Gray buses, delay at ss, tt, ff
     - 0.97, 0.48, 0.31 ns
     - 1.27, 0.65, 0.41 ns
   * - Gray bus bit spread at ss, tt, ff
     - 0.22, 0.10, 0.07 ns
     - 0.51, 0.26, 0.16 ns
   * - marker to aligned sample, worst of 64 seeds
     - 107.6 ns (limit 174.4 ns)
     - 89.9 ns (limit 164.4 ns)
   * - aligned samples, worst of 80 runs
     - 2,513 cycles
     - 2,996 cycles
   * - symbol at full load
     - 615,120 cycles
     - 615,296 cycles
   * - power, cells and SRAMs
     - 48.84 and 38.59 mW
     - 56.98 and 39.08 mW
   * - IR drop
     - 0.42 mV
     - 0.43 mV

The Gray bus figures rise because timing repair put a buf_1 (rebuffer14835, 0.37 ns at ss) on bit 0 of lane 2's
write pointer, which also feeds the lane's full compare; the bus stays far inside its 6.0 and 1.5 ns bounds.

Power
-----

The standard cells take 56.98 mW over the full-load symbol with the lanes streaming, 3.02 mW under the grade's
60.0 mW. Against unbrx (runs/power/power14f_fast.txt, flow/power_report.py with the unbrx table as before):

.. list-table::
   :header-rows: 1

   * - class (mW)
     - unbrx, 83.3 MHz
     - unbrx_fast, 100 MHz
     - change
   * - flops
     - 17.50
     - 20.14
     - +2.64
   * - clock gates and their copies
     - 8.16
     - 9.50
     - +1.34
   * - clock buffers and inverters
     - 12.25
     - 14.16
     - +1.91
   * - logic
     - 10.92
     - 13.18
     - +2.26
   * - standard cells
     - 48.84
     - 56.98
     - +8.15

At 1.2 times the clock the cells draw 1.17 times the power. Per core cycle the energy falls from 0.586 to
0.570 nJ, since the lanes' share stays with the lane clocks. The engine gains the most, 2.74 mW (7.92 mW of flops and 4.01 mW of logic
now), then the clock tree above the gates, 1.97 mW. The SRAM views' power rises by 0.49 mW with
their access rate.

Not checked
-----------

As for unbrx: metal density and fill, the inside of the SRAM macros, and SRAM timing and power beyond their
typical-only views. The power figure rests on the one workload's lane samples.
