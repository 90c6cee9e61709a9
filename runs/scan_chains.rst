Scan insertion, chains and the shift test
=========================================

The same run as the early clock record. After the floorplan every flop of the RTL at P = 2 was rebuilt as its
scan twin, with SCE on scan_en and SCD tied low. After global placement the flops were stitched into twelve
chains by location, and the tie cells on scan_out gave way to the chain ends.

.. list-table:: Flops swapped
   :header-rows: 1

   * - flop
     - scan twin
     - count
   * - dfrtp_1, dfrtp_2
     - sdfrtp_1, sdfrtp_2
     - 5,759
   * - edfxtp_1
     - sedfxtp_1
     - 4,970
   * - dfxtp_1, dfxtp_2, dfxtp_4
     - sdfxtp_1, sdfxtp_2, sdfxtp_4
     - 1,537
   * - dfstp_1, dfstp_2
     - sdfstp_1, sdfstp_2
     - 28
   * - total
     -
     - 12,294

Flops that the floorplan put in a region (lanes, deskew, capture registers) keep their group, and those it
fixed (the reset synchronizers) go back to the nearest free site. The first version of the swap lost both, and
the flow ran with it in r09 to r11, so the synchronizers were placed freely and the lane registers left their
regions. Putting the twins back exactly where the flops stood made them overlap their neighbours at detailed
placement, because they are wider.

Chains
------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 3
     - lane_clk0 to lane_clk3
     - 315
   * - 4 to 11
     - core_clk and its gated copies
     - 1,379 or 1,380

The core flops are cut into eight slices of equal count from west to east. Each chain runs as a
nearest-neighbour tour from the flop nearest its scan_in pin, and no chain ends on a first synchronizer stage.
The stitching step lists the chains in ``scan_chains.txt`` among the flow's results. Repair built the scan_en
tree: every SCE pin is reached without inversion, with at most 26 loads a net.

Shift test
----------

``tests/scan/scan_shift_tb.sv`` runs the placed netlist with the kit's functional cell models, in shift mode
on scan_clk alone, with the lane resets asserted and core_rst_n high. It flushes every chain with zeros, sends
a single 1 down each to measure its length, and then fills and empties every chain with random bits. Every
flop, the reset synchronizers included, holds a 0 and a 1 in turn. A reset that fired during the shift would
clear the chain and show up at scan_out::

    chain  0: length  315, expected  315, 4148 bits checked, 0 mismatches
    chain  4: length 1379, expected 1379, 4148 bits checked, 0 mismatches
    chain 11: length 1380, expected 1380, 4148 bits checked, 0 mismatches
    scan shift: 12 passed, 0 failed

The test was seen to fail twice:

- On the stand-in netlist that the flow was brought up on, whose domains took their resets straight from the
  reset synchronizers' second stage. The 1 was lost in every chain (in chain 0 one flop past the lane reset
  synchronizer), and all twelve failed. This is the hazard of design review finding R8, which the RTL's scan
  bypass removes.
- On a copy of the placed netlist with one SCD of chain 5 tied low: chain 5 failed (no length, 691
  mismatches), the other eleven passed.

Floorplan check
---------------

``flow/check_floorplan.tcl`` holds the placed DEF to the floorplan and scan targets. On this run it passes
utilization (48.2%), pin sides, macro orientation, the chains, the scan_en tree and the routing layers, and
fails the keep-outs::

    FAIL keep-outs: rebuffer11610 within 5 um of u_demodulator.u_soft_memory.u_macro; ...
    floorplan check: 1 of 7 checks failed

The rows are not cut beside the soft-bit memory (the row at y 1,460.64 um runs across the whole core), so
repair cells abut its west and east edges, where it has pins. That is for the floorplan to mend. With the
soft-bit memory turned R90 in a copy of the DEF, the check also failed the orientation and the channel to the
context memory, and exited with 1.

Cost of scan
------------

.. list-table:: Same floorplan, placed, functional mode at ss
   :header-rows: 1

   * - figure
     - without the hooks
     - with the hooks
   * - cells
     - 49,382
     - 50,675
   * - cell area (um2)
     - 581,114
     - 670,537
   * - utilization
     - 46.9%
     - 48.2%
   * - setup WNS (ns)
     - -0.086
     - -0.745
   * - setup TNS (ns)
     - -0.086
     - -1.051
   * - hold WNS (ns)
     - 0.435
     - 0.454

The worst path is the same in both, from a lane's storage array to the deskew under its 6 ns bound. The scan
twin at the end (sedfxtp_1) needs 0.94 ns of setup where edfxtp_1 needed 0.55 ns, and an a221oi_1 on the way
drives 0.05 pF with a slew of over 2 ns. Sizing that path, or keeping edfxtp registers off the crossing, is
open. Shift-mode timing and capture were not checked.
