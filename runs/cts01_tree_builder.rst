cts01: the tree builder below the taps
======================================

The first clock tree run started from the r18 placement. The hook copied each RTL clock gate once for every
cluster of 16 of its flops, moved every sink to its nearest tap, and gave the tree builder the 32 tap nets, the
gate outputs and the four lane clock roots as its clock nets (``-max_skew 0.30``, clkbuf_4 to clkbuf_16,
clusters of 16 within 60 um). The trunk and H-tree stayed as the early clock built them.

The clock check (``make cts-check``) failed at ss::

    clock      registers  insertion   earliest     skew insertion_max skew_max   macros  result
    core_clk       10364      5.012      3.022    1.842       3.80     0.70 3.133-4.933  FAIL

On the placed database, where each gate still drives its whole unit directly, the same check reads 36.3 ns
of insertion and fails too. The latest flop of this run sat behind a gate copy with three buffer levels below it. The builder put a tree under every
gate output it was given, even for 16 flops in a 60 um cluster, and it also put buffers above the gate::

    2.882 ^ clock_tap_25/X (sky130_fd_sc_hd__clkbuf_16)
    3.265 ^ clkbuf_1_0__f_clock_tap_25/X (sky130_fd_sc_hd__clkbuf_16)
    3.568 ^ clkbuf_leaf_7_clock_tap_25/X (sky130_fd_sc_hd__clkbuf_16)
    3.905 ^ u_demodulator_clock_gate.u_gate_leaf_82/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    4.326 ^ clkbuf_0_u_demodulator_clock_gate_u_gate_leaf_82/X (sky130_fd_sc_hd__clkbuf_16)
    4.706 ^ clkbuf_1_0__f_u_demodulator_clock_gate_u_gate_leaf_82/X (sky130_fd_sc_hd__clkbuf_8)
    5.003 ^ clkbuf_leaf_3_u_demodulator_clock_gate_u_gate_leaf_82/X (sky130_fd_sc_hd__clkbuf_16)

Trials
------

The builder's own options were tried on the same database before it was set aside (its options and messages are
in ``tools/clock_tree.rst``). None of these trials is part of the flow.

.. list-table:: core_clk at ss, 5% derates (ns)
   :header-rows: 1

   * - trial
     - insertion
     - skew
   * - tap nets and gate outputs
     - 5.01
     - 1.84
   * - the same, with the sinks' insertion delays ignored
     - 4.72
     - 1.56
   * - tap nets only, gate copies marked as leaf cells
     - 4.56
     - 1.38
   * - leaf buffers placed by script, tap nets given
     - 4.56
     - 1.38
   * - the builder's own tree repair afterwards
     - 4.56
     - 1.38

Below the tap inputs the builder balanced each tap net well (a spread of 10 to 60 ps within one tap) but did
not balance the tap nets against each other. The local latency ran from 0.71 ns at tap 3 (124 flops, two
levels) to 1.92 ns at tap 18 (743 gated flops, up to six levels). It also replaced the leaf buffers that a
script had put below a tap net, and its tree repair changed nothing on the core tree.

The lane trees came out well in every trial, with 1.15 to 1.88 ns of insertion and at most 0.21 ns of skew.

Decision
--------

The local core trees are built by script (cts02 on): one middle level and one leaf level below every tap,
balanced across all taps. The tree builder keeps the lane trees only.

Not checked here: timing after repair, the typical corner, equivalence.
