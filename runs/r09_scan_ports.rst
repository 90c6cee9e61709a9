r09 to r11: scan ports in functional mode
=========================================

From r09 on, the flow runs the scan swap after the floorplan and stitches the twelve chains after global
placement. The placed setup WNS at ss fell to -9.21 ns, all on the lane chains' scan outputs::

    scan_out[1] (output)    5981.64 5990.85   -9.21 (VIOLATED)
    scan_out[2] (output)       0.00    2.78   -2.78 (VIOLATED)   (path delay group)

The functional SDC gave every scan port half the core period on core_clk. Chains 0 to 3 end on lane
registers, so their scan outputs were timed from a lane clock to core_clk, and the second line is a lane
storage array register reaching scan_out[2] under the crossing bound. Each scan port is now budgeted on its
own chain's clock: scan_in and scan_out 0 to 3 get half the lane period (19.07 ns) on lane_clk0 to 3, and
the core chains and scan control pins half the core period on core_clk.

.. list-table::
   :header-rows: 1

   * - figure at ss, placed
     - r09
     - r10
     - r11
     - r12
   * - setup WNS
     - -9.206
     - 0.760
     - 0.806
     - 0.322
   * - setup TNS
     - -56.469
     - 0.000
     - 0.000
     - 0.000
   * - hold WNS (ideal clocks)
     - 0.485
     - 0.485
     - 0.590
     - 0.491
   * - utilization
     - 48.2%
     - 48.2%
     - 48.2%
     - 48.1%

r11 is the same flow on a later RTL. r12 is a rebuild from an empty build folder with ``make place`` on the
RTL of that time. Its first attempt stopped in detailed placement, because the scan swap widened the fixed
reset synchronizer flops into their neighbours (DPL-0033, padding check); the two flops of a synchronizer now
stand 20 um apart. The core is sized before the scan swap, so the larger scan flops raise utilization from
46.7% to 48.1%. Hold at ff and the clock tree were not run. The picture (``unbrx_place.png``) is drawn by
``make report`` from r12.

``signoff run signoff/unbrx.toml --early`` on r12's placed DEF passed lock, sdc, constrained, exceptions and
the tap rule (SIGNOFF PARTIAL, 20 exceptions over 354 endpoints). It notes that the register port's
two-cycle path rests on the testbench's assertion, and that the lane reset pins are timed by their bound
alone.
