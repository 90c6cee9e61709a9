Early clock on the first floorplan
==================================

The core_clk trunk and H-tree were built by script on the floorplan of the RTL at P = 2 (12,294 flops) and ran
the flow on through detailed placement. The insertion report is written in the floorplan step
(``2_early_clock.rpt`` among the flow's reports). It propagates core_clk in functional mode at ss_100C_1v60
with the SDC's 5% late derate, from placement parasitics, with the trunk and H-tree nets taken on met3 and met4
under their double-width rule.

Geometry
--------

The script reads the core and the macro rows from the floorplan. The band between the rows runs from y 463.1
to 1,599.1 um, and its centre is (1,641.0, 1,031.1) um in a core of 3,261.4 x 2,037.3 um.

- The multiplexer and the first inverter stand at the core_clk pin (x 25 um). The trunk runs 1,012 um north
  on met4 and then twice 808 um east on met3 to the band's centre.
- The H-tree arms are a quarter and an eighth of the core width, a quarter of the band height, a sixteenth of
  the width and an eighth of the height: 815, 408, 284, 204 and 142 um. The 32 taps stand in 8 columns and 4
  rows, each in the middle of its share of the band.
- The soft-bit memory covers one level-4 node and its whole branch. That node moves 193 um south, below the
  memory, and its branch is built from there with arms of full length. Two taps that still fall on the memory
  move 117 um west and 142 um south.
- All 69 cells are fixed on free sites, and the 35 nets from the multiplexer output to the taps carry a rule of
  double width and spacing on met3 and met4. Global routing of the placed design took the rule without an
  error. Detailed routing of it has not been run.

Insertion at ss
---------------

The latest tap input, from the report::

     Cap     Slew    Delay     Time   Description
     0.011    0.074    0.000    0.000 ^ core_clk (in)
     0.017    0.092    0.170    0.170 v u_clock_reset.u_core_clock_mux.u_functional_nand/Y (sky130_fd_sc_hd__nand2_4)
     0.042    0.126    0.162    0.332 ^ u_clock_reset.u_core_clock_mux.u_output_nand/Y (sky130_fd_sc_hd__nand2_8)
     0.171    0.194    0.221    0.553 v clock_trunk_1/Y (sky130_fd_sc_hd__clkinv_16)
     0.198    0.206    0.279    0.832 ^ clock_trunk_2/Y (sky130_fd_sc_hd__clkinv_16)
     0.192    0.218    0.294    1.127 v clock_trunk_3/Y (sky130_fd_sc_hd__clkinv_16)
     0.398    0.389    0.427    1.553 ^ clock_htree_1_0/Y (sky130_fd_sc_hd__clkinv_16)
     0.230    0.267    0.417    1.970 v clock_htree_2_0/Y (sky130_fd_sc_hd__clkinv_16)
     0.158    0.179    0.278    2.248 ^ clock_htree_3_1/Y (sky130_fd_sc_hd__clkinv_16)
     0.151    0.175    0.241    2.489 v clock_htree_4_3/Y (sky130_fd_sc_hd__clkinv_16)
     0.055    0.081    0.158    2.647 ^ clock_htree_5_6/Y (sky130_fd_sc_hd__clkinv_16)
              0.081    0.002    2.649 ^ clock_tap_13/A (sky130_fd_sc_hd__clkbuf_16)
    latest 2.649 ns at clock_tap_13, spread 0.053 ns

The rising edge reaches the 32 tap inputs between 2.596 and 2.649 ns, the falling edge between 2.569 and
2.628 ns. The four taps of the moved branch are the earliest, because their level-4 arm is 91 um long instead
of 284 um.

.. list-table:: Insertion at ss against the plan's clock structure (ns)
   :header-rows: 1

   * - segment
     - plan
     - floorplan
   * - scan clock multiplexer, nand2_4 into nand2_8
     - 0.33
     - 0.33
   * - trunk, three clkinv_16
     - 1.0
     - 0.79
   * - H-tree, five clkinv_16 levels
     - 1.4
     - 1.47 to 1.52
   * - total to the tap inputs
     - 2.73
     - 2.60 to 2.65
   * - tap buffer and leaf level
     - 0.9
     - 1.10 left (see below)
   * - total
     - 3.63
     - 3.75

The plan's total holds to the tap inputs with 0.08 ns in hand, but its split does not:

- The trunk is 0.21 ns faster. Each trunk inverter drives about 0.2 pF (808 to 1,012 um of wire and one
  inverter input) and takes 0.22 to 0.29 ns, where the plan allowed 0.33 ns a stage.
- The H-tree is 0.07 to 0.12 ns slower. Its first two levels drive both 815 um arms (0.40 pF) and both
  408 um arms (0.23 pF), 0.43 and 0.42 ns. Only the last three levels come near the plan's 0.28 ns a level.

Budget below the taps
---------------------

Insertion leaves 3.80 - 2.65 = 1.15 ns for the tap buffer and everything below it. Skew binds harder. Of the
0.7 ns, the design review gives 0.22 ns to OCV, 0.10 ns between taps, 0.23 ns within tap trees and 0.15 ns
between gated and free leaves.

- Sinks under different taps share the path up to the output of the H-tree's centre inverter, 1.55 ns. Below
  it lie 1.10 ns to the latest tap input and the local tree. With 5% each way, OCV stays within 0.22 ns only
  while the unshared part is at most 2.20 ns, so the tap buffer and leaf level may take at most 1.10 ns at the
  latest tap.
- The taps spread by 0.053 ns (late, rising), within the 0.10 ns allowed. The 0.047 ns left over is kept as
  margin for routing.
- The tree builder must then keep each tap tree within 0.23 ns and gated against free leaves within 0.15 ns.

The local trees therefore get 1.10 ns at ss. That is the tap buffer (0.22 ns) and two more levels of 0.3 to
0.4 ns, the leaf gate or buffer being the second of them.

Trial of the local trees
------------------------

To see whether the leaves fit, the tree builder grew trees below the loaded tap nets and the three gate
outputs of the placed database (clkbuf_16, _8 and _4, clusters of 16). This trial is not part of the flow.

.. list-table:: Latency at ss after the trial trees, functional mode (ns)
   :header-rows: 1

   * - sinks
     - count
     - latency
   * - core flops behind a tap only
     - 4,004
     - 3.13 to 4.15
   * - flops behind the detector, engine and demodulator gates
     - 6,952
     - 5.45 to 6.57
   * - limit
     -
     - 3.8

Two things break the budget, neither of them in the trunk or H-tree:

- Each clock gate of the RTL serves a whole unit: 2,899 flops behind the detector's, 2,574 behind the
  engine's and 1,479 behind the demodulator's. The plan puts gates at leaf level in place of a leaf buffer.
  With one gate per unit the tree builder hangs four or five buffer levels behind each gate (about 2.2 ns).
- Placement packs the logic into the middle of the band. Seven taps drive nothing, and tap 9 drives 1,259
  sinks, which takes three levels below it.

Open
----

- Copies of each unit's gate at leaf level, one for each cluster of about 16 gated flops, before the tree is
  built, and the trial again.
- Placement that spreads the logic over the band, so that each tap drives about 130 free sinks.
- The tree step must name the tap nets and the gate outputs as its clock nets, or it rebuilds the trunk.
- The clk0 pins of the sample buffer macros lie on the far side of their macros, up to 690 um from the nearest
  tap, and need their own branch.
- Not yet checked: detailed routing of the double-width rule, the fast corner, and extracted parasitics.
