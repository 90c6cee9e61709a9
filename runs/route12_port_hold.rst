route12: port hold margin and the lane reset crossing
=====================================================

Two findings of the release 1.0 build, both caused by the flow SDC (constraints/unbrx_flow.sdc), which every
repair step reads and which leaves scan_en free so that one SDC serves functional and shift timing.

Port hold
---------

The worst hold slack of release 1.0 was +0.025 ns, on reg_wdata[21] in shift at ff. Sign-off times the register
port and the frame stream in shift against scan_clk's mean arrival. The early lane trees pull that mean ahead of
the core registers, which costs these ports about 0.1 ns of hold against core_clk, and the flow SDC timed them
against core_clk alone, so no repair step ever saw the shift view. Sign-off's extraction also reads the port paths
up to 0.03 ns below the flow's (via resistances), which took reg_wdata[21] from +0.052 ns in the flow to +0.025 ns
at sign-off.

The flow SDC now gives the core ports their shift minimum delays beside the functional ones (maximum delays are
left out: shift setup on these ports has 40 ns to spare, and synthesis read them). The ECO stage (flow/eco.tcl)
then repairs the paths from inputs and to outputs to a 0.10 ns hold margin, in a pass that sets register to
register hold aside. A chip top that times the block flat reads hold a few picoseconds worse than the block
alone, which the margin covers.

Lane reset crossing
-------------------

The worst func setup path at ss of release 1.0, u_clock_reset.u_lane_reset_sync2.stage2 to
u_lane_rx2.u_lane_reset_copy.stage1, carried two hold cells (hold16021, hold16127), 1.71 ns of its 6.0 ns bound.
No sign-off mode times hold on it: func and capture false the crossing's hold, and the shift SDC falses hold into
every synchronizer's first stage. The flow SDC copied only the storage-array exception from shift, so the
scan_clk to scan_clk check from the lane tree (about 0.64 ns at ff) to the core tree (about 1.56 ns) stayed and
repair filled it. The Gray pointers escaped because their exceptions name pins. The flow SDC now falses scan_clk
hold into the same synchronizer inputs as the shift SDC, and the cells are gone from all four lane reset copies and
the four drop-flag synchronizers.

Results
-------

route12 is the release 1.0 RTL with the change (``signoff run --only slack,clocks,electrical``, all pass); route13
is the power recovery RTL with it (run time11b, the same checks, all pass).

.. list-table:: Hold at ff and the lane reset crossing (ns)
   :header-rows: 1

   * - figure
     - release 1.0
     - route12
     - route13
   * - worst port hold, shift
     - +0.025 (reg_wdata[21])
     - +0.141 (reg_wdata[9])
     - +0.091 (reg_wdata[3])
   * - worst port hold, func and capture
     - +0.133
     - +0.207
     - above +0.097 (no port among the worst paths)
   * - worst hold, any path
     - +0.025
     - +0.097
     - +0.091
   * - setup slack of the lane 2 reset crossing at ss
     - +0.700
     - +2.482
     - not among the worst paths
   * - worst setup at ss
     - +0.700
     - +0.743
     - +0.617
   * - hold cells in the routed netlist
     - 201
     - 179
     - 127

The shift port figure of route13 is 0.05 ns lower than route12's because the ECO's margin is met on the flow's
extraction, which reads these paths a little better than sign-off's. It keeps the +0.05 ns that a flat chip top
needs.
