cts03: clock pin slew, enable repair and the gate copies in equivalence
=======================================================================

This run started from the r19 placement and mends three faults that cts02 left or did not look for.

Clock pin slew
--------------

Sign-off holds the clock pin slew to 150 ps at typical. Measured on the cts02 tree with the tt_025C_1v80
Liberty and placement parasitics, 8,720 of 11,642 register clock pins were over it, the worst at 0.279 ns
behind a gate copy that drove 16 flops and 0.095 pF. sdlclkp_4 is the strongest gate of the kit. The gate
clusters now hold at most 12 flops within 80 um, and a leaf buffer may not pass 0.24 ns at ss. That left 388
pins over the limit, at most 0.188 ns, most of them deskew and synchronizer flops in the lane regions.

Enable repair
-------------

The copies load each enable and each scan_en branch up to 326 times, so the hook repairs those nets. A plain
``repair_design`` also rebuilt the reset tree, and the 6.0 ns bound from core_rst_n to the core reset
synchronizer went from 4.21 ns at placement to 6.55 ns::

    u_clock_reset.u_core_reset_sync.stage1$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    6.38    6.55   -0.16 (VIOLATED)

All other nets are now held during that repair, which then buffers 6 nets with 130 buffers. The enable and
test enable nets and their buffers are kept as built afterwards, because timing repair had copied the logic
ahead of some gate copies and not others, which the equivalence step below cannot follow.

Gate copies in equivalence
--------------------------

The netlist for the equivalence check now hangs the flops of every copy back on its original gate
(``tools/eqcheck/merge_gate_copies.tcl``). A copy must be the same kind of gate, take GATE and SCE from the same
source as its original behind buffers and inverter pairs, and take its clock from a core clock tap through
clock buffers, or the export stops. It stopped so twice during this work, on a copy whose SCE and then GATE
came from a repair copy of the driver. The merged netlist of this run was proved equal to the RTL of that time
in 17 s.

.. list-table:: At ss, after repair, functional SDC (ns)
   :header-rows: 1

   * - figure
     - before the fixes
     - cts03
   * - setup WNS
     - -0.164
     - +0.006
   * - hold WNS at ff
     - 0.068
     - 0.057
   * - core_clk insertion
     - 4.29
     - 4.29
   * - core_clk skew
     - 0.54
     - 0.57
   * - clock pins over 150 ps at typical
     - 8,720 (cts02)
     - 388
   * - equivalence check
     - no answer
     - proved

A later check of this netlist against the RTL gave no answer, because the RTL had changed in the meantime (r20
and r21).
cts04 repeats the run on the r21 placement.
