eco1: the first metal-only ECO (unbrx_eco1)
============================================

Firmware reads the detector's overrun counters at its own pace, and under sustained overload a 16-bit count that
wraps reads as a small loss. In revision 1 both halves of DETECT_OVERRUN saturate at 65,535, and METAL_REVISION
reads 1 (interface note, section Metal revisions). The change is made on unbrx's routed database in the metal
layers alone, from its spare cells, as the configuration unbrx_eco1 (UNBRX plan, section Metal-only ECO
procedure). The figures below are from ``make CONFIG=unbrx_eco1`` and run signoff15e (``make CONFIG=unbrx_eco1
signoff-config SIGNOFF_ARGS=--record`` in a clean checkout of commit ``8a28226``, which built unbrx's base first).

The change
----------

The RTL, model and bench changes are patches in eco/unbrx_eco1 that ``make eco-src`` applies to a copy in
build/eco1/src: rtl.patch gates both counters' increments with ``!= 16'hFFFF`` and sets u_revision0's VALUE to
1, model.patch holds both counts at 65,535 and gives revision 1, bench.patch and unit.patch expect CAPABILITY
0x5542001P and add the overrun runs. The patched RTL is synthesized with unbrx's settings (40,820 cells against the
base's 40,730) as the reference for equivalence.

The ECO script found both increment nets by query and checked their polarity by case analysis:

.. code-block:: text

   1940 free spare cells in 108 clusters, 4 more whose outputs the router cannot reach
   u_detector.lost increments on _19205_ = 0, driven by _48492_ (sky130_fd_sc_hd__nand2_1) with 2 loads
   u_detector.skipped increments on _18094_ = 1, driven by _47393_ (sky130_fd_sc_hd__and3_4) with 3 loads

.. list-table:: Spares used
   :header-rows: 1

   * - cluster
     - cells
     - use
     - distance to its loads
   * - spare_37
     - nand4_0, nand4_1, nor2_0, buf_0
     - skipped bits 0 to 7 all ones
     - 24.6 um
   * - spare_57
     - nand4_0, nand4_1, nor2_0, buf_0
     - lost bits 0 to 6 and 15 all ones
     - 54.9 um
   * - spare_49
     - nand4_0, nand4_1, nor2_0, buf_0
     - lost bits 7 to 14 all ones
     - 61.5 um
   * - spare_30
     - nand4_0, nand4_1, nor2_0, buf_0
     - skipped bits 8 to 15 all ones
     - 125.1 um
   * - spare_37
     - nand2_0, nand2_1, inv_0
     - skipped increment gate
     - 45.6 um
   * - spare_50
     - nand2_0, nand2_1, inv_0
     - lost increment gate
     - 64.2 um

The revision bit's net ``_18253_`` moved from LO to HI of u_reg_port.u_revision0.u_tie, and the open net on HI
(``_18252_``) moved to LO.

Rerouted nets
-------------

63 nets lost their wires and were routed again on met1 to met4; 62 of them carry wires (``_18252_``, open, has
none):

- the 32 counter outputs ``u_detector.lost[0]`` to ``[15]`` and ``u_detector.skipped[0]`` to ``[15]``, which
  gain the nand4 loads;
- the increment nets ``_19205_`` and ``_18094_``, which now drive the gates only;
- 22 new nets: ``eco1_lost_group0_not_full`` to ``group3``, ``eco1_lost_half0_full``, ``half1_full`` and their
  ``_buffered`` copies, ``eco1_lost_full_n``, ``eco1_lost_gated_n``, ``eco1_lost_enable``, and the same eleven
  for ``eco1_skipped`` (``eco1_skipped_gated`` in place of ``enable``);
- the tie nets of the five clusters that gave up inputs: ``spare_30_low``, ``spare_37_low``, ``spare_49_low``,
  ``spare_50_low``, ``spare_57_low``;
- the revision nets ``_18253_`` and ``_18252_``.

The write-back compares every touched net with the router's result and every other net with unbrx's DEF: ``63
nets differ from the base's DEF, 0 of them not as expected``. The router reported no violation and the repair of
antennas found none.

Cause and fix on the way
------------------------

- Routed in place, in the routed database after ``global_route -start_incremental``, the router moved the wires of
  one to five other nets in trials (``u_detector.test_read_data[7]`` on one base). The touched nets are therefore
  routed in a session read from DEF, in which every other net is held as special wiring, and their wires are
  written back into the patched database.
- The first gate, a nor4 over both halves driving the wire to the increment gate, reached 3.8 ns of slew at ss
  against the SDC's 0.75 ns (sign-off electrical check). Each half now ends in a nor2 and a buf_2, eleven spares a
  counter in place of seven; the worst new slew is 0.467 ns at ss (spare_49_buf_0).
- The access probe stopped the ECO on an early base in which revision bit 0's HI pin could not be reached past the
  base's wires. The base now keeps met1 over the HI pins free (runs/base15_spares_decap.rst).
- A database rebuilt from the patched DEF gave a LEF with another pin order; writing the new wires back into the
  patched database keeps the LEF byte for byte unbrx's.

Paths of the ECO
----------------

``make CONFIG=unbrx_eco1 eco-paths``: worst slack into and out of the counter registers, functional mode, each
layout with its own extracted wires.

.. list-table::
   :header-rows: 1

   * - pins
     - setup at ss, unbrx / ECO (ns)
     - hold at ss
     - setup at ff
     - hold at ff
   * - u_detector.lost D
     - 3.856 / 2.998
     - 1.101 / 1.249
     - 9.363 / 9.052
     - 0.300 / 0.342
   * - u_detector.lost Q
     - 4.695 / 2.998
     - 0.832 / 1.021
     - 9.563 / 9.052
     - 0.197 / 0.265
   * - u_detector.skipped D
     - 4.898 / 4.710
     - 1.105 / 1.241
     - 9.602 / 9.533
     - 0.304 / 0.349
   * - u_detector.skipped Q
     - 5.965 / 5.652
     - 1.003 / 1.069
     - 10.156 / 9.839
     - 0.252 / 0.283

Sign-off
--------

Run signoff15e gave SIGNOFF PASS with 30 checks passed, and every own script of the configuration passed (the
base's eleven and eco-model-test, eco-unit-tests and eco-overrun):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS unbrx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx (signoff15u)
     - unbrx_eco1 (signoff15e)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 62
   * - setup slack (ns)
     - +0.667
     - +0.662
   * - hold slack (ns)
     - +0.074
     - +0.074
   * - wire (m)
     - 3.4457
     - 3.4484
   * - standard-cell power (mW)
     - 48.328
     - 48.331
   * - synthesized cells, sign-off count
     - 40,721
     - 40,811
   * - line and branch coverage
     - 98.5%, 95.9%
     - 98.8%, 96.2%
   * - core_clk insertion and skew at ss (ns)
     - 3.60, 0.54
     - 3.60, 0.54

The worst setup path is the same as unbrx's, in the engine's mixer; the ECO's own paths keep 3 ns or more at ss.
The hand-off LEF and SDC views equal unbrx's by checksum, and the GDS, netlist, SPEF and Liberty are the ECO's.

Tests
-----

Each new test was seen to fail on scratch copies of the patched sources with rtl.patch taken back, or with one
saturation gate removed, and passes on the patched copy:

- ``test=overrun`` (bench, 12 blocks in the sign-off bench runs) and ``make eco-overrun`` (344 blocks, 5,755,868
  cycles, about a minute in Verilator): two equal impulses half a block apart flag all 256 even bins, so 192
  detections a block are lost; every count is checked after each block, one block is skipped on purpose, and the
  queue is drained and filled again. Unpatched: ``BENCH FAIL overrun: CAPABILITY reads 0x55420001``; with the
  counts wrapping, 344 blocks: ``block 341: DETECT_OVERRUN: 0x0015 reads 0x00000080, expected 0x0000ffff``.
- ``detector_tb+overrun`` (unit bench): both counts driven from zero past 65,535 without forcing a value, the
  skipped count by block ends every other cycle while the detector is busy. With the lost gate removed: ``lost
  count: counters 342 64 21824 128 65000 64, model ... 65535 65000 64``; with the skipped gate removed: ``skipped
  count with the lost count held: skipped count 0, model 65535``.
- ``reg_port_tb`` expects revision 1: unpatched, ``read 00000000: 55420014, expected 55420004``.
- The model's three tests: with a model that wraps and gives revision 0, ``assert [128, 320, 512] == [65535,
  65535, 65535]`` and ``assert 0 == 1``.

Not checked
-----------

- The skipped-block count reaches 65,535 only in the detector's unit bench, whose block ends come every other
  cycle, far faster than the sample buffer can complete blocks. No port-level run reaches it (65,536 blocks).
- Saturation through the ports is run by ``make eco-overrun`` (an own script), not in the sign-off command's bench
  runs, which keep to 12 blocks for their time budget; the sign-off mutants and gate-level runs therefore see
  the overrun run without saturation.
