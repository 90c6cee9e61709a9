signoff01: first full sign-off
==============================

The sign-off command ran in full (``signoff run signoff/unbrx.toml -j 8``) on route03, in the func, shift and
capture modes at ss, tt and ff. It was the first run to read the routed layout, and most of what it found was new.

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - check
     - what it said
     - cause and fix
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - ``Cannot add cell `\clock_htree_1_0' because a signal with the same name was already created``
     - the flow scripts named each new net after the cell that drives it, and the netlist reader takes a cell and
       a wire of one name as a clash. New nets now end in ``_out``.
   * - parasitics
     - 1,619 of 49,996 loaded nets without parasitics, ``clock_htree_1_0`` first
     - the same names; the extraction could not match them
   * - placement
     - ``check_placement: region placement (105): clock_leaf_27, clock_leaf_28 and 103 more``
     - the capture regions along the macro rows overlapped the lane and deskew regions, and the check gives each
       site to one region. Those regions now stop short of the capture regions.
   * - electrical
     - 170 pins over their slew limit (SRAM address and mask pins, 0.04 ns), 15 SRAM read pins over 27.56 fF
     - the address and mask limit is met by no cell and is now listed under ``[[timing.macro_pin]]``; the ECO
       stage repairs slew and capacitance on the extracted wires
   * - slack
     - hold in shift at tt and ff, -0.142 ns, ``u_lane_rx0.write_gray[4]`` to ``u_write_gray_sync.stage1[4]``
     - the crossing's hold check is dropped in the flow for every clock, but shift times it on scan_clk; in shift
       every flop takes SCD, so the shift SDC drops it too

These passed: lock, design, size, bench, coverage, mutants (the bench's figures as in the trial), antenna, grid,
constrained, clocks (clock pin slew at typical and port register spread), sdc, exceptions, corners, routing
(no router marker, opens or shorts) and lvs (11 of 11 items, the SRAMs as the kit's black boxes). The run took
37 minutes to lvs; drc was still running at the time of this record.
