RTL freeze
==========

The RTL is frozen at commit ``272e16a``, the last change to rtl/ ("Take the deskew's head words without a load
enable"). The first full pass ran on it to GDS from a clean checkout, with every sign-off check, the project's own
scripts, coverage and mutants (runs/signoff02_clean_checkout.rst and runs/signoff03_release_candidate.rst). Later
RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

.. list-table:: Frozen netlist (HYPOTHESES = 1)
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells after synthesis
     - 36,771 (36,762 by the sign-off command's count)
     - build/flow/reports/synth_results.txt, sign-off size
   * - registers
     - 11,626
     - synthesis
   * - standard cell area after synthesis
     - 480,870 um2
     - synthesis, less the SRAM macros
   * - SRAM macro area
     - 2,467,020 um2 (nine macros)
     - sign-off placement
   * - cells after routing, without fill and taps
     - 48,535
     - route09
   * - cell area after routing
     - 655,820 um2
     - route09
   * - utilization of the core
     - 48.7%
     - route09
   * - die
     - 3,258.4 x 2,046.4 um
     - sign-off placement

The growth from 36,771 to 48,535 cells comes from scan (all flops swapped in place), 1,111 leaf copies of the
three clock gates, the local clock trees, and hold and timing repair.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
     - report, finding or test that calls for it
   * - 1.0
     - ``039f216``
     - a refused track's copy ends, and contexts are freed only while the detector is idle
     - two cases of the frames run that failed on the frozen RTL (design review S7 and S8)
   * - 1.1
     - ``771023b``, ``9d37ff5``, ``e3d9de2``
     - clock gates by register group (conditioner; detector queue storage and engine mask) and on the SRAM ports
     - the power reports of runs/power_recovery.rst (12.7 mW of conditioner flops, 10.2 mW, 35.5 mW of SRAM views)
   * - 1.2, 1.3
     - none
     -
     -
   * - 1.4
     - none
     - the 100 MHz grade takes the frozen RTL; its define UNBRX_FAST guards no code
     - runs/fast01_timing.rst: synthesized at 10.0 ns, the grade meets 10.0 ns at placement (+0.168 ns, ideal
       clocks), after the tree (+0.582 ns) and routed (+0.407 ns by the flow's timer), so no path calls for a change
   * - 1.5
     - ``b28b35d``
     - CAPABILITY bits 7:4 (METAL_REVISION) come from four tie cells behind a wrapper (rtl/revision_bit.sv), so
       that a metal-only change can set them; the base reads 0
     - design review R5.1 (no spare cells and no revision field, so no metal-only change is possible)
   * - 1.5
     - ``cf7598f``
     - the deskew counts aligned samples since the block start and places it at 256; a lone lane's marker at any
       other sample is that lane's slip
     - design review R6.1; ``lane_slip_tb +test=slip`` failed on the earlier RTL
   * - 1.5
     - ``a5671c4``
     - a pending load or scan counts as engine busy
     - design review R6.2; ``engine_busy_tb`` failed on the earlier RTL
   * - 1.5
     - ``5dfef6e``
     - a context released before its burst's symbol 41 is muted (CTX word 0 bit 30) and freed after symbol 41
     - design review R6.3; ``header_drop_tb`` failed on the earlier RTL
   * - 1.5
     - ``8fdef6a``
     - the detection queue holds 64 P entries; at P = 1 nothing changes
     - design review R6.4; ``queue_depth_tb`` and ``queue_depth_p2_tb`` failed on the earlier RTL
