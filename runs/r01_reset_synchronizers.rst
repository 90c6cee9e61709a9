r01, r02: reset synchronizers
=============================

The flow was first brought up on a stand-in netlist with the real ports, hierarchy names and nine macros,
before the RTL existed (about 56,000 cells from synthesis). Floorplan, grid and placement ran through, and the
die came out at 3316.8 x 2081.8 um with 47.0% utilization.

The worst recovery path at ss ran from the core reset synchronizer to a demodulator register and took
11.29 ns of the 12 ns cycle, through about 40 buffers::

    Startpoint: u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_demodulator.soft_write_data[6]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)
      11.293   data arrival time
       0.780   slack (MET)

The synchronizer sat at (19, 193) um, beside the south-west reset pin. Its output net spans the whole core
domain wherever the driver stands, so only the pin net pulled it, and the 6 ns bound on core_rst_n held it
there. The lane synchronizers sat in the same corner, far from their lanes.

The synchronizers are now fixed in the floorplan where their resets fan out: the core one inside the band and
each lane one beside its lane's pins (``flow/floorplan.tcl``, reset synchronizers).

.. list-table::
   :header-rows: 1

   * - figure at ss, placed
     - r01
     - r02
   * - worst core recovery arrival
     - 11.29 ns
     - 8.05 ns
   * - core_rst_n to its synchronizer
     - 3.75 ns
     - 3.09 ns

The setup slack of the stand-in logic moved from -0.55 to -1.20 ns between the runs. Those paths are the
stand-in's own unpipelined arithmetic, which the RTL does not have, and were not pursued. Placement was clean
(check_placement) in both runs. Nothing was routed.
