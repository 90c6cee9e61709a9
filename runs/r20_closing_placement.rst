Placed timing closed at ss (r20, r21)
=====================================

r19 missed setup by 0.166 ns on paths from the detector's bin under decision, through its comparison with all 64
queue entries, into the suppressed counter. The comparison is now registered before the decision, and the
decision has a tenth step per bin, 512 cycles more per 416,667-cycle block (r20). core_clk then held 0.75 ns of slack,
and the only miss left was the 6.0 ns bound from lane 1's storage array into the deskew's head register:

    u_deskew.view_head[33]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)    4.95    5.12   -0.17 (VIOLATED)

That register had a load enable, so synthesis used the enable scan flop, which needs 0.94 ns of setup. The head
word is only read together with view_available, so it now loads in every cycle onto a plain scan flop (r21):

    u_deskew.view_head[7]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)        5.45    4.48    0.97 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - hold WNS
     - storage array bound
     - synthesized cells
   * - r19
     - -0.166 ns
     - -2.098 ns
     - +0.540 ns
     - +0.28 ns
     - 36,135
   * - r20
     - -0.174 ns
     - -0.178 ns
     - +0.526 ns
     - -0.17 ns
     - 36,796
   * - r21
     - +0.685 ns
     - 0
     - +0.483 ns
     - +0.97 ns
     - 36,771

Both changes passed the lane unit bench and all eleven bench runs in both simulators, and equivalence of the
placed netlist with the RTL (16 s). The figures are at ss with placement parasitics, 5% OCV, uncertainty and
ideal clocks.
