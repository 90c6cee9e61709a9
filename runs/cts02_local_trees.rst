cts02: local trees by script
============================

Still on the r18 placement, the hook now builds the local core trees itself (``flow/clock_local.tcl``). Below
each tap the free flops and macro clock pins get leaf buffers of at most 16 sinks within 100 um, the gate
copies stand beside them at the same level, and the leaves of a tap are grouped by 8 under middle buffers,
gates and buffers in separate groups. Every sink thus sits three cells below its tap input. The script then
sizes middle buffers, leaf buffers and gate copies so that each group's latest flop comes as near as it can
to the latest flop of the clock, and puts a clock delay cell ahead of a middle buffer whose group stays more
than 0.1 ns early. The tree builder makes only the lane trees.

.. list-table:: core_clk, 5% derates (ns)
   :header-rows: 1

   * - corner
     - cts01
     - cts02
   * - insertion at ss
     - 5.01
     - 4.20
   * - skew at ss
     - 1.84
     - 0.58
   * - insertion at ff
     - 2.06
     - 1.76
   * - skew at ff
     - 0.70
     - 0.25

The skew now meets its 0.7 ns. The insertion misses 3.8 ns, because the heaviest taps need three cells below
their input and sky130's clock buffers are slow at ss. The latest flop lies behind tap 17 (686 gated flops),
whose buffer drives nine middle buffers and delay cells (0.155 pF, 0.40 ns). Its group then takes 0.62 ns in a
delay cell and a middle buffer, and 0.55 ns in a gate copy with 16 flops (0.062 pF). The budget below the taps
is 1.10 ns, and the slowest groups as built took 1.54 ns, which set the target for all the others.

Repair
------

The tree step then read the flow SDC again behind the tree and repaired setup and hold at both corners. With a
hold margin of 0.1 ns, hold repair broke the 6.0 ns bound on the lane storage array read::

    u_deskew.view_head[52]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)    5.14    5.27   -0.13 (VIOLATED)
    ...
    3.984 v hold14206/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    4.767 v hold14207/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    5.265 v hold14208/X (sky130_fd_sc_hd__clkdlybuf4s25_1)

The flow SDC leaves scan_mode and scan_en free, so scan_clk reaches the lane flops through the lane
multiplexers (0.66 ns at ff) and the deskew flops through the core tree (2.0 ns at ff). The read from the
storage array into ``view_head`` is then timed for hold on scan_clk, where its false hold path, which names
core_clk only, does not apply. Repair put 2 ns of delay cells on the shared D input. In shift the flops take
SCD, and in every other mode the path crosses asynchronous clocks, so this hold check is not real. A margin of
0.05 ns left -0.029 ns.

Five clock multiplexer select pins (``u_scan_nand/B``) miss hold by 22.6 ns in the flow SDC, where scan_mode is
free. Repair leaves them, and they do not appear in the functional SDC.

Equivalence
-----------

The equivalence checker did not prove the netlist of this run. With free registers it finds no partner for the
gate copies, and it stopped without an answer after 926 s. None of its settings for clock gates applies in the
project's mode, and the layout tool joins copies of plain flops only (``tools/clock_tree.rst``).

Open after this run: the insertion, the false hold on scan_clk, the equivalence of the gate copies, and the
clock pin slew at typical, which was not measured yet.
