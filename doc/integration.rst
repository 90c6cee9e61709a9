UNBRX integration notes
=======================

UNBRX is a flat hard block for sky130hd (top module ``unbrx``) with a die of 3,258.40 x 2,046.40 um. It takes four
16-bit lanes on the west edge, each on the clock of its own PHY, and sends frames east on a 32-bit valid/ready
stream, with a request/acknowledge register port beside it. The core clock, reset and scan pins sit at the
south-west corner, and the supply comes in on met5. What is seen at the ports and registers is specified in the
interface note (doc/interface.rst), and the floorplan and clocking in the plan (doc/plan.rst).

The views below come from the routed database of the flow (``make handoff``). The block is not signed off yet:
the README lists what is open.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file under build/handoff
     - notes
   * - GDS
     - unbrx.gds
     - the SRAMs' GDS merged in, pin shapes on datatypes 16 and 20
   * - LEF abstract
     - unbrx.lef
     - occupied layers bloated, pins on met2, met3 and met5
   * - Liberty timing model
     - unbrx_ss.lib, unbrx_tt.lib, unbrx_ff.lib
     - functional mode, one session per corner with that corner's extracted wires, without port drivers; the SRAMs'
       paths rest on their typical-only view and are estimates
   * - routed netlist, with the scan chains
     - unbrx.v
     - filler, tap and diode cells left out
   * - SPEF
     - unbrx_ss.spef, unbrx_tt.spef, unbrx_ff.spef
     - the kit's max, nominal and min rules
   * - SDC, functional mode
     - unbrx_func.sdc
     - written by the timer, with the port budgets' reference pins resolved and without port drivers

The committed SDCs (constraints/unbrx_func.sdc, unbrx_shift.sdc, unbrx_capture.sdc) source
constraints/unbrx_common.tcl and, in functional mode, unbrx_ports.tcl and unbrx_crossings.tcl. Their port
budgets call ``at_mean_arrival`` from the sign-off command's SDC procedures (/opt/signoff/sdc.tcl), which is why
the hand-off SDC is the timer's flattened copy.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the south edge. Coordinates are pin centres in
r12, in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, from south to north or west to east
     - span
     - pitch
   * - west, lane 0
     - lane_rst_n0, lane_data0[0] to [7], lane_valid0, lane_clk0, lane_marker0, lane_data0[8] to [15]
     - y 529.4 to 681.0
     - 8 um
   * - west, lane 1
     - the same for lane 1
     - y 812.9 to 965.3
     - 8 um
   * - west, lane 2
     - the same for lane 2
     - y 1,097.2 to 1,248.8
     - 8 um
   * - west, lane 3
     - the same for lane 3
     - y 1,380.7 to 1,533.1
     - 8 um
   * - east, register port
     - reg_ack, reg_rdata[31] to [0], reg_wdata[31] to [0], reg_addr[13] to [0], reg_write, reg_req
     - y 41.1 to 748.3
     - 8.84 um
   * - east, frame stream
     - frame_ready, frame_last, frame_valid, frame_data[31] to [0]
     - y 757.2 to 1,057.7
     - 8.84 um
   * - south
     - core_clk, scan_clk, core_rst_n, scan_mode, scan_en, scan_in[0] to [11], scan_out[0] to [11]
     - x 25.1 to 153.9
     - 4.6 um

The pin positions are set by the floorplan script from the macro rows, so they move if the die is resized. The
chip top should take them from the LEF of the released run, not from this table.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. The SRAM macros' own supply pins (vccd1, vssd1) are tied to
them inside the block, and at the chip top VDD and VSS join the 1.8 V core supply (vccd1, vssd1).

- The supply pins are the met5 straps, 1.6 um wide, running east-west over the whole core from x 10.12 to
  3,271.52 um. VSS straps lie at y 24.48 um and every 27.2 um above it (75 straps), VDD straps 13.6 um above each
  VSS strap (74 straps).
- Below them the block has met4 straps every 27.14 um and met1 rails. Signals use met1 to met4 only.
- sky130 has no layer above met5, so the chip top connects on met5 itself, either with straps laid exactly over the
  block's (same net, same track) or at their east and west ends, about 10 um inside the die edge. The plan's
  estimate of the grid (section Power) assumes that every strap is fed at both ends.

Static IR drop in the block is limited to 3% per rail, measured from these pins, with 4 mW for each of the nine
SRAMs. In a hierarchy the limit is shared out between the levels, because their drops add. The block is flat, so
its 3% covers its whole grid, and the chip top's drop up to the pins comes on top of it. The chip must fit that
drop into what remains of its own budget. The block's grid check has not run yet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion in the block
     - skew in the block
   * - core_clk
     - 12.0 ns
     - at most 3.8 ns at ss
     - at most 0.7 ns
   * - lane_clk0 to lane_clk3
     - 38.14 ns, the fast end of 26.2144 MHz +/-100 ppm
     - at most 3.0 ns
     - at most 0.5 ns
   * - scan_clk
     - 50.0 ns, shift only
     -
     -

Every core port budget counts from the mean arrival of core_clk at the registers on each side, because the packet
processor's clock has matching insertion. The chip top must therefore drive the core_clk pin of this block and the
clock root of the packet processor with equal delay, so that both register clocks arrive together. Any difference
between them comes straight out of the port budgets below.

On the routed and extracted database (route08 and the sign-off build from a clean checkout), core_clk reaches its
registers after 2.92 to 3.64 ns at ss, 1.63 to 2.04 ns at tt and 1.10 to 1.39 ns at ff, with the SDC's 5% derates.
The timing views (make handoff) carry these latencies in their arcs.

The lane clocks are forwarded by the PHYs with their data, and each lane's budget counts from its clock's edge at
the block's pin. The chip top routes each lane's clock and data with matched delay, so that this relation holds at
the pins.

Ports
-----

An input delay is the time after the reference edge at which the chip top delivers a signal at the pin, and an
output delay is the time that the chip top needs after the pin. The block takes the rest of the period. A minimum
of 0.0 means that the block meets hold against zero external delay.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - reference
   * - lane_dataN, lane_validN, lane_markerN
     - lane_clkN
     - 17.0 and 2.0 ns
     -
     - lane clock edge at the pin
   * - frame_data, frame_valid, frame_last
     - core_clk
     -
     - 4.8 and 0.0 ns
     - mean core_clk arrival at the registers
   * - frame_ready
     - core_clk
     - 6.0 and 0.0 ns
     -
     - mean core_clk arrival
   * - reg_req
     - core_clk
     - 6.0 and 0.0 ns
     -
     - mean core_clk arrival
   * - reg_addr, reg_wdata, reg_write
     - core_clk
     - 6.0 and 0.0 ns, two cycles for setup
     -
     - mean core_clk arrival
   * - reg_rdata, reg_ack
     - core_clk
     -
     - 5.4 and 0.0 ns
     - mean core_clk arrival
   * - scan_in[0] to [3], scan_out[0] to [3]
     - lane_clk0 to lane_clk3
     - 19.07 and 0.0 ns
     - 19.07 and 0.0 ns
     - mean arrival of the chain's clock
   * - scan_in[4] to [11], scan_out[4] to [11], scan_clk, scan_mode, scan_en
     - core_clk
     - 6.0 and 0.0 ns
     - 6.0 and 0.0 ns
     - mean core_clk arrival
   * - core_rst_n, lane_rst_nN
     - asynchronous
     - 6.0 ns from the pin to its reset synchronizer
     -
     -

In shift mode every input gets 10.0 ns and every output 10.0 ns on scan_clk. The scan ports are held constant in
functional mode, and their functional budgets only keep every path constrained.

Every input is assumed to be driven by sky130_fd_sc_hd__buf_4, and every output to drive 20 fF, with a slew limit of
0.75 ns. A stronger driver or a smaller load is safe. A longer wire at the chip top needs a buffer near the pin, or
the block's output timing no longer holds.

Register port
-------------

reg_addr, reg_write and reg_wdata must be stable from two core cycles before reg_req rises until reg_ack rises. The
block's constraints give these inputs two cycles for setup and keep their hold check at the launching edge, and
the testbench asserts the rule. The chip top must keep the same two-cycle multicycle path on its side of these
signals. reg_req itself is timed as a single-cycle input.

Resets
------

- core_rst_n is asserted and released asynchronously. It must stay low for at least 160 ns with the lane clocks
  running, so that every lane's write side is cleared before the core's read side leaves reset.
- lane_rst_nN comes from lane N's PHY at any time, with no order against the core reset. It resets that lane only,
  which then becomes absent and rejoins at its first marker while the other lanes go on.
- reg_ack and frame_valid stay low during a core reset, and a request that is high in the first cycle after it ends
  is answered normally.

The cycle counts of each reset are in the interface note, section Resets. In scan_mode every domain takes its reset
from core_rst_n and the lane reset pins are ignored, so the tester holds core_rst_n high while it shifts.

Scan
----

The scan ports are scan_clk, scan_mode, scan_en, scan_in[11:0] and scan_out[11:0], all at the south-west corner.
In functional use scan_mode and scan_en are tied low, and scan_in may be tied to either level.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - core_clk and the four lane clocks
   * - shift
     - 1
     - 1
     - scan_clk in all five domains, at up to 20 MHz
   * - capture
     - 1
     - 0
     - one functional clock pulsed at a time

There are 12 chains. Chains 0 to 3 hold lanes 0 to 3 (315 flops each in r12) and chains 4 to 11 the core domain
(1,379 or 1,380 flops). No chain crosses a domain. Loading the longest chain takes 69 us at 20 MHz.

- scan_mode and scan_en may change only while all clocks are stopped, because the clock multiplexers can pulse when
  their select changes.
- Capture must pulse one functional clock at a time, because the paths between domains are timed only as
  crossings.
- Capture is timed as a mode of its own (constraints/unbrx_capture.sdc); shift-mode timing has not been checked
  at the layout yet.
