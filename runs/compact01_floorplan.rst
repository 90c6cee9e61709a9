compact01: the compact outline's floorplan and first placement
==============================================================

The first floorplan and placement of the compact configuration (``make CONFIG=unbrx_compact place``) on the
netlist of release 1.2, which is also the release outline's (one synthesized netlist, byte for byte equal to the
one that release 1.2's build synthesizes). The outline is derived in the UNBRX plan, section Compact outline.

Cause and fix
-------------

- The die, 2,993.20 x 1,872.32 um, gives the core 10.12 to 2,983.10 by 10.88 to 1,860.48 um after the corner's
  snap: 6,463 sites and 680 rows, with FFT 30.36 um from the east core edge (finding C2). The floorplan script
  reports 54.2% utilization at the floorplan (cells at synthesis, macros).
- The first placement stopped in global placement. SOFT spans the whole width of CTX here, and the soft blockage
  of the channel between them, which the release outline puts from SOFT's top to CTX's foot, covered CTX's capture
  region entirely: its read registers needed 90 times the free rows that the region had left. In the release
  outline the two memories overlap only over SOFT's width, so the region kept rows west of the channel. Each
  outline's file now says how far below CTX the channel stays free (0 um for unbrx, 40 um, the capture region's
  reach, for unbrx_compact), and the placement went through.
- Placement then ends at 57.9% utilization. The worst placed path at ss is a deskew read of lane 1's storage array
  under its 6 ns bound, -1.006 ns on placement estimates through a weak gate driving a long net; the tree stage's
  repair closes it (setup +0.086 ns at ss in the routed report, +0.196 ns at sign-off).

Floorplan check
---------------

On the compact placement, with the compact window (``make CONFIG=unbrx_compact floorplan-check``;
runs/compact/floorplan_check_placed.txt)::

    PASS utilization: 57.9% (53 to 61% after placement, outline unbrx_compact)
    PASS keep-outs: edge gaps, channels and macro rings clear
    PASS pins: lanes west in order, frame and register east, clock, reset and scan south-west
    PASS orientation: 9 macros, south row R0, north row and soft-bit memory MX
    floorplan check: all 7 checks passed

The same placement against the release outline's window fails, as finding C1 expects
(runs/compact/floorplan_check_release_window.txt)::

    FAIL utilization: 57.9% (45 to 52% after placement, outline unbrx)
    floorplan check: 1 of 7 checks failed

The compact window, 53 to 61%, is 1 point below the floorplan's 54.2% to about 2.4 points above the routed 58.6%
(``floorplan-check-final``), as the release window is set around 46% and its routed 49.5%.

Placement figures
-----------------

.. list-table:: At the end of placement, ss, placement estimates
   :header-rows: 1

   * - figure
     - unbrx (release 1.2 build)
     - unbrx_compact
   * - die (um)
     - 3,258.40 x 2,046.40
     - 2,993.20 x 1,872.32
   * - core (um)
     - 3,237.94 x 2,023.68
     - 2,972.98 x 1,849.60
   * - cells
     - 51,877
     - 51,849
   * - cell area (um2)
     - 667,887
     - 666,786
   * - utilization at the end of placement
     - 48.8%
     - 57.9%
   * - worst setup (ns)
     - +0.344
     - -1.006 (one deskew read)
   * - worst hold (ns)
     - +0.488
     - +0.508

The picture of the placement is runs/unbrx_compact_place.png (``make CONFIG=unbrx_compact report``). The logic
packs into the middle of the band as in the release outline; the band is 949.66 um high against 1,136 um, and
the east strip below SOFT holds the detector and the register port in front of the east pins.
