route10: lane clock roots without delay cells
=============================================

route09 put a delay cell (clkdlybuf4s50_2) at the root of each lane tree, so that in shift the lane port registers
came within 1.5 ns of scan_clk's mean arrival (runs/signoff02_clean_checkout.rst). The cells act in functional
mode too, where the lane ports carry the data. They raised lane insertion from about 1.2 to 1.7 ns to 2.50 to
2.88 ns, close to the 3.0 ns limit, and the lane inputs, timed against the lane clock at the pin with 2.0 ns of
minimum input delay, then needed hold padding. The check only buys something in shift, where the lane ports
carry no data.

The sign-off command lists such registers as a case of their own (``[[timing.offset]]``, registers clocked apart
for pin timing). That is what the lane port registers are: the lane ports are pin-timed against their own clock,
so their registers sit on the lane trees. route10 removes the delay cells from the tree stage (flow/cts.tcl) and
lists the lane receivers and the lane reset synchronizers there (signoff/unbrx.toml). The first trial listed the
receivers alone, and the check then failed on the lane reset synchronizers, which sit on the same trees::

    FAIL  clocks       14 of 15 items passed, 763 s
          fail port_skew/shift/ss_100C_1v60/scan_clk: 1.9623 ns (at most 1.5), u_clock_reset.u_lane_reset_sync1.stage2$_DFF_PP0_/CLK at 1.911, mean 3.873; 8 of 5639 port registers over

With both listed::

    PASS  clocks       15 of 15 items passed, 738 s
          note: 1356 listed registers are not held to the mean arrival
    port_skew/shift/ss_100C_1v60/scan_clk: 0.33439 ns (at most 1.5), u_conditioner.u_comb.low_delay[11][4]$_DFF_PP0_/CLK at 4.208, mean 3.873; 0 of 5631 port registers over

Both runs are of the frozen netlist (commit 272e16a's RTL) with the outline fixed in the floorplan script, so the
layout differs from route09 only by the lane roots. ``signoff run --only clocks,slack,sdc,electrical`` passed
slack, sdc and electrical on the first trial.

.. list-table:: Lane roots, routed and extracted
   :header-rows: 1

   * - figure
     - route09, delay cells
     - route10, none
   * - lane insertion at ss, tt, ff (ns)
     - 2.50-2.88, 1.37-1.60, 0.91-1.06
     - 1.23-1.69, 0.67-0.93, 0.45-0.62
   * - lane skew at ss (ns)
     - 0.11-0.19
     - 0.11-0.18
   * - lane input hold slack, func, at ss and ff (ns)
     - 1.03-1.08 and 1.56-1.59
     - 1.00-1.08 and 1.58-1.61
   * - hold buffers in the routed netlist
     - 208
     - 153
   * - core_clk insertion and skew at ss (ns)
     - 3.659 and 0.593
     - 3.635 and 0.610
   * - setup and hold slack, func, flow report at ss (ns)
     - 0.155 and 0.529
     - 0.442 and 0.535

Lane insertion and skew are from ``make route-clocks``, the lane input hold slack from the worst path from each
lane's ports in a timer session per corner with that corner's parasitics, and the hold buffers are counted by
name in the routed netlist. The lane inputs kept over 1 ns of hold slack either way. Which paths the 55 fewer hold
buffers served was not traced.
