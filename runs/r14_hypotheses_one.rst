Placement at HYPOTHESES = 1 (r14, r15)
=======================================

The sizing count (r00) set HYPOTHESES to 1, so the core was sized again from the measured areas and the design
placed through the same flow.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (P = 2)
     - r14 (P = 1)
   * - synthesized cells
     - 40,228
     - 36,093
   * - placed cells
     - 50,744
     - 46,257
   * - die (um)
     - 3,281.86 x 2,060.00
     - 3,257.94 x 2,043.68
   * - utilization
     - 48.1%
     - 48.2%
   * - setup WNS at ss
     - +0.322 ns
     - -0.224 ns
   * - hold WNS at ss
     - +0.491 ns
     - +0.515 ns

The only miss is the bound on the lane storage array read, which the deskew samples behind the synchronized
write pointer::

    max_delay/setup group path delay
    u_deskew.view_head[2]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)    5.04    5.27   -0.22 (VIOLATED)

This bound swung between 3.1 and 6.0 ns across the earlier runs as the lane regions moved (r07, r13). It sits
within the 0.6 ns that placement may miss by, and is left for the clock tree stage, where the lane clock's real
insertion replaces the ideal clock. core_clk paths have 0.55 ns to spare.

The first check of the placed database (r14) found 312 supply pins of the trunk, H-tree, tap and scan-out cells
unconnected, because the hooks create those cells after the grid's global connection. Both hooks now end with
``global_connect``, and r15 passes the check with the same timing.
