r03 to r06: placement density, regions and the core reset synchronizer
======================================================================

The first placement of the RTL (r03, P = 2) met setup at ss with 0.60 ns to spare, but left the west third of
the band nearly empty. The placer packs all logic at the target density of 0.55 into one cluster in the
middle and east. The lane receivers' storage arrays and pointers were drawn into that cluster, 1 mm from
their pins, and the core reset synchronizer, fixed in the middle of the band, was 2.6 mm from core_rst_n::

    u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_/RESET_B    6.38    5.58    0.81 (MET)
    u_lane_rx3.u_lane_reset_copy.stage1$_DFF_PP0_/D              5.67    4.56    1.11 (MET)

Two changes were tried, each from the same floorplan:

- A lower density (0.35, r04) spread the cells over the band. The wires grew, repair added 1,700 cells and
  the setup slack fell to 0.01 ns. The density stays at 0.55.
- A region per lane beside its pins (r05), holding that lane's registers. The reset copies came down to
  2.5 ns and the lanes, deskew and conditioner moved to the west end as planned. The core reset synchronizer
  in the middle of the band then missed its 6 ns bound (6.82 ns).

In r06 the lane regions stay and the core reset synchronizer moves a quarter of the way east, in the middle
of the band, which leaves about 2 mm to the reset pin and 3 mm to the farthest core register.

.. list-table::
   :header-rows: 1

   * - figure at ss, placed
     - r03
     - r04
     - r05
     - r06
   * - setup WNS, all groups
     - 0.601
     - 0.009
     - -0.386
     - 0.340
   * - core_clk WNS
     - 0.60
     - 0.01
     - 0.21
     - 0.34
   * - core_rst_n to synchronizer
     - 5.58
     - n/a
     - 6.82
     - 4.48
   * - worst lane reset copy
     - 4.56
     - n/a
     - 2.50
     - 3.03
   * - cells after placement
     - 48,406
     - 50,102
     - 48,428
     - 48,424

Figures are in ns. The density trial was placed only and not repeated with other seeds.
