UNBRX integration notes
=======================

UNBRX is a flat hard block for sky130hd (top module ``unbrx``). It takes four 16-bit lanes on the west edge, each
on the clock of its own PHY, and sends frames east on a 32-bit valid/ready stream, with a request/acknowledge
register port beside it. The core clock, reset and scan pins sit at the south-west corner, and the supply comes in
on met5. What is seen at the ports and registers is specified in the interface note (doc/interface.rst), and the
floorplan and clocking in the plan (doc/plan.rst).

The block comes in two speed grades and two outlines. At 83.3 MHz one netlist is laid out in the release outline,
configuration unbrx, which the sections below describe, and in the compact outline, configuration unbrx_compact,
which section Compact outline describes. The 100 MHz grade, configuration unbrx_fast, has its own netlist in the
release outline (section Speed grade). Every build carries spare cells for metal-only changes, and the first
metal-only ECO, configuration unbrx_eco1, is revision 1 of unbrx (section Metal revisions). Release 1.3 is commit
``539e6fa``: its run release_1_3 passed the sign-off command's release bars for both outlines, with the release
outline's layout unchanged from release 1.2, and built both sets of views (runs/release_1_3.rst). Release 1.4
adds the 100 MHz grade with the 83.3 MHz layouts unchanged (runs/release_1_4.rst). Release 1.5 is commit
``6128404``: its run release_1_5 passed the release bars for all four configurations and built their views
(runs/release_1_5.rst).

The views below are built by ``make handoff`` from the routed database of the signed-off build. Release 1.5 lays
every build out again with the spare cells, the decap and the RTL mends; its clock, hold and power figures are in
the README's targets tables (run release_1_5), and where a figure below differs, those tables hold. Figures
below are from run signoff12 (``make signoff`` from a clean checkout of commit ``f4dc416``,
runs/signoff12_operating_load.rst), whose layout is release 1.1's, unless another run is named. Release 1.2 is
commit ``e4ef159``: its run release_1_2 passed the sign-off command's release bars with the same layout and
figures, and built the views below, whose sizes and checksums its manifest lists (runs/release_1_2.rst). Release
1.1 is commit ``66e304d`` (runs/release_1_1.rst), with the same layout and views but for the GDS's date fields, and
its power measured with the lanes stopped. Release 1.0 is commit ``3c5b9b6`` (runs/release_1_0.rst).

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
     - every layer up to met5 obstructed over the whole die, signal pins on met2 and met3, supply pins on met5
   * - Liberty timing models
     - unbrx_ss.lib, unbrx_tt.lib, unbrx_ff.lib
     - functional mode only, one session per corner with that corner's extracted wires, without port drivers; the
       SRAMs' paths rest on their typical-only view and are estimates
   * - routed netlist, with the scan chains
     - unbrx.v
     - filler, tap and diode cells left out; decap cells and spare cells in
   * - SPEF
     - unbrx_ss.spef, unbrx_tt.spef, unbrx_ff.spef
     - the kit's max, nominal and min rules
   * - SDC
     - unbrx_func.sdc, unbrx_shift.sdc, unbrx_capture.sdc
     - one per mode, written by the timer after the tree with the port budgets' reference pins resolved and without
       port drivers
   * - manifest
     - MANIFEST
     - each file's size and SHA-256, the commit and the sign-off run of the build

The Liberty models are written with the functional SDC, where scan_mode and scan_en are held low, so they hold the
functional arcs alone. Shift and capture must be timed flat at the chip top, with unbrx.v, the SPEF of each corner
and unbrx_shift.sdc or unbrx_capture.sdc. The committed SDCs under constraints/ call the sign-off command's SDC
procedures for their port budgets, so the chip top reads the written copies instead.

Outline and pins
----------------

The die is 3,258.40 x 2,046.40 um (6.668 mm2), fixed at RTL freeze, and the core 3,237.94 x 2,023.68 um from
(10.12, 10.88) um. Signals use met1 to met4. The abstract obstructs met1 to met5 over the whole die, so the chip
top routes nothing across the block and meets it only at its pins. The SRAMs lie inside the core with 10 um
placement keep-outs, and no blockage reaches outside the die. Coordinates below are pin centres in um from the die's
lower-left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, from south to north or west to east
     - layer
     - span
     - pitch
   * - west, lane 0
     - lane_rst_n0, lane_data0[0] to [7], lane_valid0, lane_clk0, lane_marker0, lane_data0[8] to [15]
     - met3
     - y 527.34 to 679.66
     - 7.48 um
   * - west, lanes 1 to 3
     - the same for each lane
     - met3
     - y 808.18 to 959.82, 1,088.34 to 1,240.66 and 1,369.18 to 1,520.82
     - 7.48 um
   * - east, register port
     - reg_ack, reg_rdata[31] to [0], reg_wdata[31] to [0], reg_addr[13] to [0], reg_write, reg_req
     - met3
     - y 41.14 to 748.34
     - 8.84 um
   * - east, frame stream
     - frame_ready, frame_last, frame_valid, frame_data[31] to [0]
     - met3
     - y 757.18 to 1,057.74
     - 8.84 um
   * - south
     - core_clk, scan_clk, core_rst_n, scan_mode, scan_en, scan_in[0] to [11], scan_out[0] to [11]
     - met2
     - x 25.07 to 153.87
     - 4.60 um

Compact outline
---------------

The compact derivative, configuration unbrx_compact, is the same block in a smaller outline: the same top module
``unbrx``, ports, synthesized netlist, constraints and targets, laid out in a die of 2,993.20 x 1,872.32 um
(5.604 mm2) with the same rows, orientations and pin edges (UNBRX plan, section Compact outline). The chip top can
place either. ``make handoff`` builds the compact outline's views under build/compact/handoff, with the same file
names as the release outline's and its own manifest. Figures here are from run signoff13c
(runs/signoff13_compact.rst) and release_1_3.

- LEF: a macro ``unbrx`` of 2,993.20 x 1,872.32 um, obstructed on met1 to met5 over the whole die. The core is
  2,972.98 x 1,849.60 um from (10.12, 10.88) um. A chip top that swaps outlines takes the other LEF, GDS, netlist,
  SPEF and timing views as one set: the routed netlists differ, since each outline is placed, restitched and
  repaired on its own.
- Pins stay on the same edges, in the same order and on the same layers, at the positions below. The lanes keep
  their pitch, the east pins stand 4.08 um apart (8.84 um in the release outline), and the south pins do not move.
- Supplies: 68 VDD and 68 VSS met5 straps, x 10.12 to 2,983.10 um, at the release outline's pitch and offsets (VSS
  at y 24.48 um and every 27.2 um above it, VDD 13.6 um above each). The block draws 87.66 mW at the operating
  load, 49.06 mW in the standard cells and 38.60 mW for the SRAMs, and drops 0.41 mV fed at all 68 straps of a
  rail (run release_1_5). A strap is 8% shorter than in the release outline and carries 9% more current, so the hand estimates of
  the Supplies section stay about the same.
- Constraints: the committed SDC serves both outlines unchanged, and the port budgets are the same. The written
  SDC of each outline resolves the budgets' reference pins on its own routed netlist.
- Clocks: core_clk reaches the registers between 2.80 ns (earliest, with the early derate) and 3.53 ns (latest)
  at ss, mean 3.30 ns (release outline: 3.45 ns), with 0.62 ns of skew at ss, 0.35 ns at tt and 0.23 ns at ff
  (run release_1_5). The core port budgets count from that mean, so a
  chip top that swaps outlines must move the packet processor's clock balance by the difference of the means, or
  take it out of the port budgets. The lane clocks reach their registers in 1.00 to 1.30 ns at ss.
- Hold at the ports: at least +0.080 ns at ff in every mode (reg_wdata[12] in shift), against at least +0.107 ns
  in the release outline; both are above the +0.05 ns that a flat chip top needs.

.. list-table:: Compact outline pins
   :header-rows: 1

   * - edge
     - pins, from south to north or west to east
     - layer
     - span
     - pitch
   * - west, lanes 0 to 3
     - as in the release outline
     - met3
     - y 505.58 to 657.90, 742.90 to 895.22, 980.90 to 1,132.54 and 1,218.22 to 1,369.86
     - 7.48 um
   * - east, register port
     - reg_ack, reg_rdata[31] to [0], reg_wdata[31] to [0], reg_addr[13] to [0], reg_write, reg_req
     - met3
     - y 463.42 to 789.82
     - 4.08 um
   * - east, frame stream
     - frame_ready, frame_last, frame_valid, frame_data[31] to [0]
     - met3
     - y 793.90 to 932.62
     - 4.08 um
   * - south
     - core_clk, scan_clk, core_rst_n, scan_mode, scan_en, scan_in[0] to [11], scan_out[0] to [11]
     - met2
     - x 25.07 to 153.87
     - 4.60 um

Speed grade
-----------

The 100 MHz grade, configuration unbrx_fast, is the same function and RTL with core_clk at 10.0 ns, synthesized
and laid out for that period in the release outline (UNBRX plan, section Speed grade). Its views come from
``make CONFIG=unbrx_fast handoff-config`` (or ``make handoff``) under build/fast/handoff, with the same file names
and its own manifest. Figures here are from the release run release_1_5 (runs/release_1_5.rst).

.. list-table:: Views by grade
   :header-rows: 1

   * - view
     - 83.3 MHz, release outline (unbrx)
     - 83.3 MHz, compact outline (unbrx_compact)
     - 100 MHz, release outline (unbrx_fast)
   * - routed netlist, SPEF, Liberty at ss, tt and ff
     - build/handoff
     - build/compact/handoff
     - build/fast/handoff
   * - SDC by mode
     - build/handoff, core_clk at 12.0 ns
     - build/compact/handoff, 12.0 ns
     - build/fast/handoff, 10.0 ns, func scan ports at 5.0 ns
   * - LEF and GDS
     - release outline
     - compact outline
     - release outline

- LEF and pins: unbrx and unbrx_fast have the same macro size (3,258.40 x 2,046.40 um), pin names, layers and
  positions, obstructions and supply pins. Their LEFs differ only in the pins' antenna figures, which follow each
  netlist's routing, so a chip top can swap the grades in place. It takes the netlist, SPEF, Liberty, SDC and GDS
  of one grade as a set.
- Clocks: core_clk reaches the registers between 2.93 and 3.71 ns at ss, mean 3.42 ns (unbrx: 3.45 ns), with
  0.64 ns of skew at ss, 0.38 ns at tt and 0.26 ns at ff. The chip top balances the packet processor's clock to
  that mean; the two grades' means differ by 0.03 ns, which a chip top that swaps them must take into its balance
  or its port budgets. The lane clocks reach their registers in 1.13 to 1.72 ns at ss.
- Constraints: the port budgets are the same ns as at 83.3 MHz, counted from the mean arrival, and the func and
  capture scan ports get half the period, 5.0 ns. The committed SDCs of the grade are constraints/unbrx_fast_*.sdc;
  the written copies in build/fast/handoff resolve the budgets' reference pins on the grade's routed netlist.
- Hold at the ports: at least +0.074 ns at ff in every mode (reg_addr[12] in shift), above the +0.05 ns that a flat
  chip top needs, with 24 ps to spare.
- Power at the operating load: 96.98 mW, 57.91 mW in the standard cells (at most 60.0 mW) and 39.07 mW for the
  SRAMs; IR drop 0.43 mV fed at the 74 straps of each rail.

Metal revisions
---------------

Every build carries spare cells and a revision field for later changes in the metal layers alone (UNBRX plan,
section Spare cells and metal-only changes). CAPABILITY bits 7:4 read the metal revision (interface note, section
Metal revisions). Revision 0 is the base: unbrx, unbrx_compact and unbrx_fast. Revision 1 is the first metal-only
ECO, configuration unbrx_eco1, on unbrx's routed database, with both halves of DETECT_OVERRUN saturating at
65,535. Its views are built by ``make CONFIG=unbrx_eco1 handoff-config`` (or ``make handoff``) under
build/eco1/handoff, with the same file names and a manifest of their own.

.. list-table:: Views by revision of the release outline at 83.3 MHz
   :header-rows: 1

   * - view
     - revision 0 (unbrx)
     - revision 1 (unbrx_eco1)
   * - GDS, routed netlist, SPEF at ss, tt and ff, Liberty at ss, tt and ff
     - build/handoff
     - build/eco1/handoff
   * - LEF
     - build/handoff
     - the same file; make handoff checks that the checksums are equal
   * - SDC by mode
     - build/handoff
     - build/eco1/handoff, from the same constraints

A chip top that takes revision 1 in place of revision 0 swaps the GDS, the netlist, the SPEF and the Liberty
only. The base layers, the cells and their places, the pins, the outline, the clock tree and the met5 grid are
unchanged, which the ECO's frozen check holds, so the chip's base masks, floorplan, grid connections and clock
balance stay as they are. The ECO's 62 rerouted nets lie on met1 to met4 inside the block.

The routed netlist of every build now lists the decap cells of the rows (about 254,000 in the release outline),
since they connect to the supplies; filler, tap and diode cells are still left out.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. The SRAM macros' own supply pins (vccd1, vssd1) are tied to
them inside the block, and at the chip top VDD and VSS join the 1.8 V core supply.

- The supply pins are the 74 VDD and 74 VSS met5 straps, 1.6 um wide, running east-west over the whole core from
  x 10.12 to 3,248.06 um. VSS straps lie at y 24.48 um and every 27.2 um above it, VDD straps 13.6 um above each
  VSS strap.
- Below them the block has met4 straps every 27.14 um and met1 rails.
- sky130 has no layer above met5, so the chip top joins the straps on met5 itself, over their whole length or at
  their ends.

The block draws 87.4 mW over the symbol at full load at tt with the four lanes streaming, as in operation (run
release_1_5; 87.4 mW in signoff12): 48.8 mW in the standard cells and 38.6 mW for the SRAMs. Of the SRAMs' figure, 2.6 mW is what their
views give on the workload, since each port's clock runs only with an access, and 36.0 mW is the 4 mW a macro
that the sign-off configuration adds for the IR drop assumption. The views are typical only, so the SRAM part is
an estimate. The lanes account for 10.1 mW of the cells' figure (runs/power_operating_load.rst). Release 1.1
gave 77.2 mW (38.7 mW in the cells) and release 1.0 137.1 mW (65.6 mW), both measured with the lanes stopped.

The static drop within the block is limited to 3% of the supply per rail. The sign-off run measured 0.42 mV
(0.023%) with each rail fed along all 74 of its met5 pin shapes, which is how the check feeds a block. A chip top
that feeds fewer points sees more. The plan's strap figures (section Power) give the met5 share alone: a strap of
58.1 ohm carrying its 1/74 share of 87.4 mW (about 0.66 mA) drops about 5 mV at its middle when fed at both ends,
and about 19 mV at its far end when fed at one end only. These are estimates by hand, not a measured run, and come
on top of the 0.42 mV below met5. The chip top must fit them into its own budget beside its drop up to the
pins.

Clocks
------

Insertion is from the clock pin to the registers, on the extracted wires with the SDC's 5% derates
(``make route-clocks``).

.. list-table:: Clock insertion and skew (ns), release 1.5 (run release_1_5)
   :header-rows: 1

   * - clock
     - period
     - ss
     - tt
     - ff
     - skew at ss, tt, ff
   * - core_clk
     - 12.0
     - 3.03 to 3.66
     - 1.68 to 2.04
     - 1.14 to 1.39
     - 0.53, 0.29, 0.21
   * - lane_clk0
     - 38.14
     - 1.16 to 1.36
     - 0.63 to 0.73
     - 0.42 to 0.48
     - 0.15, 0.08, 0.05
   * - lane_clk1
     - 38.14
     - 1.08 to 1.32
     - 0.58 to 0.72
     - 0.38 to 0.48
     - 0.20, 0.12, 0.08
   * - lane_clk2
     - 38.14
     - 1.12 to 1.31
     - 0.61 to 0.72
     - 0.41 to 0.48
     - 0.14, 0.08, 0.05
   * - lane_clk3
     - 38.14
     - 1.54 to 1.79
     - 0.84 to 0.98
     - 0.56 to 0.65
     - 0.15, 0.08, 0.05
   * - scan_clk
     - 50.0, shift only
     - about 3.9 to the core registers
     -
     -
     -

The core port budgets count from the mean arrival of core_clk at the registers, because the packet processor's
clock has matching insertion. The chip top must drive this block's core_clk pin and the packet processor's clock
root so that both register clocks arrive together; any difference comes straight out of the port budgets below.
The SDC's reference pins (one register at the mean arrival) carry this into the written constraints.

The lane clocks are forwarded by the PHYs with their data, and each lane's budget counts from its clock's edge at
the block's pin, so the lane insertion above only has to fit inside the lane's input window. The chip top routes
each lane's clock and data with matched delay, so that this relation holds at the pins.

Ports
-----

An input delay is the time after the reference edge at which the chip top delivers a signal at the pin, and an
output delay is the time that the chip top needs after the pin. The block takes the rest of the period. A minimum
of 0.0 means that the block meets hold against zero external delay. The flow repairs the port paths to a hold
margin of 0.10 ns, and at sign-off every port has at least +0.107 ns of hold at ff in every mode (the worst hold of
any path, inside the demodulator, run release_1_5; +0.091 ns in release 1.4), which covers the few picoseconds that a chip top timing the
block flat reads below the block alone.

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
   * - frame_ready, reg_req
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

In capture the ports keep these budgets, each on its own functional clock, with the lane inputs counted from the
mean arrival of their lane clock. In shift every input and every output gets 10.0 ns (and 0.0 ns minimum) on
scan_clk, from its mean arrival at the core registers. The scan ports are held constant in functional mode, and
their functional budgets only keep every path constrained.

Every input is assumed to be driven by sky130_fd_sc_hd__buf_4, and every output to drive 20 fF, with a slew limit of
0.75 ns. A stronger driver or a smaller load is safe. A longer wire at the chip top needs a buffer near the pin, or
the block's output timing no longer holds.

Register port
-------------

reg_addr, reg_write and reg_wdata must be stable from two core cycles before reg_req rises until reg_ack rises. The
block's constraints give these inputs two cycles for setup and keep their hold check at the launching edge, and
the testbench asserts the rule. The chip top must keep the same two-cycle multicycle path on its side of these
signals and hold them until the acknowledge. reg_req itself is timed as a single-cycle input.

Resets
------

.. list-table::
   :header-rows: 1

   * - domain
     - reset pin
     - sequence
   * - core
     - core_rst_n
     - Asserted asynchronously, released through a two-flop synchronizer on core_clk. Hold it low for at least
       160 ns (four lane cycles) with the lane clocks running, so that every lane's write side is cleared before
       the core's read side leaves reset. reg_ack and frame_valid stay low during the reset, and a request that is
       high in the first cycle after it is answered normally. Memory contents are kept.
   * - lane N
     - lane_rst_nN
     - From lane N's PHY at any time, in any order against the core reset. Asserted asynchronously, released on
       lane_clkN through a two-flop synchronizer. The lane becomes absent and rejoins at its first marker two core
       and two lane cycles after both sides are out of reset, while the other lanes go on.

The cycle counts are in the interface note, section Resets. In scan_mode every domain takes its reset from
core_rst_n and the lane reset pins are ignored, so the tester holds core_rst_n high while it shifts and captures.

Scan
----

The scan ports are scan_clk, scan_mode, scan_en, scan_in[11:0] and scan_out[11:0], all on the south edge. In
functional use scan_mode and scan_en are tied low, and scan_in may be tied to either level.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - ports
     - domain and functional clock
     - flops
   * - 0 to 3
     - scan_in[N], scan_out[N]
     - lane N, lane_clkN
     - 315 each
   * - 4
     - scan_in[4], scan_out[4]
     - core, core_clk
     - 1,295
   * - 5 to 11
     - scan_in[N], scan_out[N]
     - core, core_clk
     - 1,296 each

Every chain shifts on scan_clk, which the clock multiplexers select in all five domains with scan_mode and scan_en
high. No chain crosses a domain. Loading the longest chain takes 65 us at 20 MHz (scan_clk's 50 ns period).

.. list-table:: Test modes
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
     - scan_clk in all five domains
   * - capture
     - 1
     - 0
     - one functional clock pulsed at a time

The capture procedure is:

1. With all clocks stopped and core_rst_n high, set scan_mode and scan_en high and shift the pattern in on
   scan_clk.
2. Stop scan_clk and set scan_en low. scan_mode stays high.
3. Pulse one functional clock once: core_clk, or one of lane_clk0 to lane_clk3. The other clocks stay stopped.
4. Stop the clocks, set scan_en high and shift the result out on scan_clk while the next pattern shifts in.

scan_mode and scan_en may change only while all clocks are stopped, because the clock multiplexers can pulse when
their select changes. Capture must pulse one functional clock at a time, because paths between domains are timed
only as crossings. The shift simulation on the routed netlist passes all 12 chains (``make scan-sim-final``).

Left to the chip top
--------------------

The block-level sign-off did not cover these, and the chip top must:

- The SRAM macros' insides. drc and lvs take the kit's SRAMs as black boxes and check only their pins and the
  spacing to their metal.
- SRAM timing and power beyond their typical-only views. Every path through an SRAM carries a 10% derate on its
  typical view, and the timing and power figures that touch the SRAMs are estimates.
- Metal fill and density. The block carries no fill, and its sign-off runs without the kit's density rules. Fill
  is left to the chip top, because the density rules are judged in windows that cross the block's edge and its
  neighbours, and the chip's own fill and density run covers the block in place. The block's met1 to met4 use is
  low over the SRAMs, so the fill there must keep off the SRAMs' own obstructions.
