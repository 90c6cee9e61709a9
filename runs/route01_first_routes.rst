route01 to route03: first routes
================================

The flow was carried on from the tree stage through global and detailed routing on met1 to met4, antenna repair,
filler cells, the final database and GDS (``make final``), and each corner was extracted with the kit's rules
(``make spef``). Timing is from ``make route-report`` on the extracted SPEF.

route01
-------

Detailed routing left 4 violations, all shorts of met1 supply rails with the soft-bit memory::

    violation type: Short
        srcs: net:VSS inst:u_demodulator.u_soft_memory.u_macro
        bbox = (2535.6800, 1169.3600) - (3217.5400, 1169.8400) on Layer met1

Tap insertion does not cut a row that holds a fixed cell, and the lane 2 and 3 reset synchronizers, fixed at the
floorplan, sit on two rows that run through SOFT. Their rails ran through the macro. The tap script now cuts such
rows at the macro's halo itself and stops if any row still reaches within 10 um of a macro.

route02
-------

Routing was clean, but setup at ss was -0.299 ns, and the ECO stage added after detailed routing could not mend
it. The worst path was a storage array read into the deskew head under its 6.0 ns bound, with 2 ns of hold
buffers on it::

    u_lane_rx3.entries[228]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)   1.585
    _36989_/Y (sky130_fd_sc_hd__nand4_1)                                3.859
    hold16776/X (sky130_fd_sc_hd__clkdlybuf4s50_1)                      4.780
    ...
    u_deskew.view_head[58]$_DFF_P_/D                                    5.851   slack -0.299

The flow SDC leaves scan_en free, so repair saw a hold check on scan_clk between the lane and core trees, whose
insertions differ by about 2.4 ns. In shift every scan flop takes SCD, so that check is false. The flow and shift
SDCs now drop it, with the per-edge check of every flop in the scan shift simulation as the assertion that covers
it.

route03
-------

Setup +0.284 ns at ss, hold +0.367 ns at ss and +0.101 ns at ff, no router violations and no antenna violations.
The routed clock, however, missed at ss: core_clk insertion 4.144 ns and skew 0.700 ns, against 3.73 and 0.53 ns
on placement parasitics (``make route-clocks``). The first full sign-off ran on this database (signoff01).

.. list-table:: Extracted timing (ns)
   :header-rows: 1

   * - run
     - setup ss
     - hold ss
     - hold ff
     - router violations
   * - route01
     - -0.095
     - 0.451
     - not run
     - 4
   * - route02
     - -0.299
     - 0.304
     - 0.075
     - 0
   * - route03
     - 0.284
     - 0.367
     - 0.101
     - 0
