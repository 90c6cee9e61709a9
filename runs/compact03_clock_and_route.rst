compact03: the compact build's clock tree, routing and ECO
==========================================================

The clock tree stage, global and detailed routing and the ECO stage of the compact configuration
(``make CONFIG=unbrx_compact final``), from the placement of runs/compact01_floorplan.rst, judged by
``make CONFIG=unbrx_compact route-clocks`` and ``signoff run --only slack,electrical,clocks``.

Clock tree and global route
---------------------------

.. list-table:: After the tree stage, ss, placement estimates (``cts-check``)
   :header-rows: 1

   * - outline
     - core_clk insertion
     - earliest
     - skew
   * - unbrx (release 1.2 build)
     - 3.579 ns
     - 2.887 ns
     - 0.567 ns
   * - unbrx_compact
     - 3.475 ns
     - 2.790 ns
     - 0.580 ns

Global routing used 23.2% of the routing resource on met1 to met4 (17.5% in the release outline); 24 global
routing cells were one or two tracks over their capacity (5 in the release outline), 0.2% of the die, scattered:
along the lane pins at the west edge, at the detector queue west of SOFT's foot and at SOFT's west edge. None
lies in the read multiplexers' fan-out across the six banks. Detailed routing ended with no violation and no
antenna fault, and the wire length fell from 3.43 m to 3.39 m (met1 1.14, met2 1.05, met3 0.80, met4 0.41 m).

First routed build: skew over the limit
---------------------------------------

On the first routed database, core_clk reached 3.726 ns of insertion at ss with 0.848 ns of skew, against 0.7 ns.
Every register of tap 0's group arrived 0.21 ns after the next latest group, and the earliest register (a capture
register of SB5, below tap 21) 2.775 ns early. Tap 0 stands in lane 0's region, and its delay cell had been put in
the 5 um strip of free rows between that region and SB0's capture region. The ECO's balance on the extracted wires
widened the cell (clkbuf_2 to clkdlybuf4s15_2), which no longer fitted there, and legalization pushed it 131.6 um
east along the row; the wire to it and back put 0.42 ns on the group, against 0.15 to 0.25 ns on its neighbours.
In the release outline the same cell moved 19.8 um, the most of any clock cell in its ECO.

Fix: the ECO stage (flow/eco.tcl) now returns a local-tree cell that legalization moved more than 25 um to the
free site nearest its place before the ECO, at its new size. In the compact build that took three delay cells
back (131.6, 33.6 and 33.6 um, now 2.7 to 3.2 um from their places). The release outline has no such move, and its
routed DEF stays byte for byte release 1.2's.

Routed clocks
-------------

.. list-table:: ``make CONFIG=unbrx_compact route-clocks``, extracted wires, 5% derates (ns)
   :header-rows: 1

   * - clock
     - ss insertion
     - ss skew
     - tt insertion / skew
     - ff insertion / skew
     - targets at ss
   * - core_clk
     - 3.519
     - 0.641
     - 1.974 / 0.366
     - 1.349 / 0.255
     - 3.8 / 0.7
   * - lane_clk0 to lane_clk3
     - 1.237 to 1.557
     - 0.145 to 0.175
     - 0.672 to 0.844 / 0.078 to 0.095
     - 0.450 to 0.560 / 0.050 to 0.066
     - 3.0 / 0.5

core_clk arrives 0.17 ns earlier than in release 1.2 (3.69 ns), more than the 0.07 ns that the early clock gained:
the ECO's balance target, the latest group, is lower on the shorter routed wires. The skew is 0.641 ns against
release 1.2's 0.65 ns.

Timing
------

``signoff run --only slack,electrical,clocks`` on the fixed build passed (66 slack, 28 electrical and 15 clock
items): setup +0.196 ns worst (func, ss, u_sample_buffer.sample_count[9] to u_demodulator.u_slots.waiting[63]) and
hold +0.071 ns worst (shift, ff, reg_wdata[26] to u_reg_port.write_data[26]), against +0.617 and +0.091 ns in
release 1.2. The worst hold is a port path, above the +0.05 ns that a flat chip top needs (finding S10); register
to register hold is at least +0.113 ns at ff.

The Gray buses (``gray-check``): 0.96 ns worst at ss, 0.47 ns at tt and 0.30 ns at ff against 6.0 ns, with a
spread of 0.18, 0.09 and 0.06 ns against 1.5 ns (release 1.2: 0.97, 0.48 and 0.31 ns; 0.22, 0.10 and 0.07 ns).
