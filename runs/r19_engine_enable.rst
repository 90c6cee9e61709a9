Engine enable fix through placement (r19)
=========================================

The regport run found that a quick disable and enable of the engine after a core reset passed unseen, so the
contexts kept in CTX were not read again. The top level now keeps a copy of the enable one cycle late and opens
the engine's clock gate while the two differ. The change adds one flop and one gate, but synthesis mapped the
detector differently around it (36,135 cells against 36,005 in r18), and placement closed at -0.166 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - synthesized cells
     - 36,005
     - 36,135
   * - setup WNS at ss
     - +0.477 ns
     - -0.166 ns
   * - setup TNS
     - 0
     - -2.098 ns
   * - hold WNS at ss
     - +0.553 ns
     - +0.540 ns
   * - storage array bound (6.0 ns)
     - +0.48 ns
     - +0.28 ns

The worst paths end on the detector's suppressed counter. They start at the bin under decision
(``u_detector.scan_bin``), run through a ripple chain of eight maj3 cells (the comparison of the bin with the
queue entries' bins, 5.1 ns) and then through the mask decision into the counter's enable::

    Startpoint: u_detector.scan_bin[0]$_DFFE_PP_
    Endpoint: u_detector.suppressed[19]$_DFFE_PP0P_
        _34270_/X (sky130_fd_sc_hd__maj3_2) ... _34293_/X (sky130_fd_sc_hd__maj3_2)   7.374
                                    11.125   data arrival time
                                    10.958   data required time
                                    -0.166   slack (VIOLATED)

The miss lies within the 0.6 ns that the trial placement may miss by. The cause is in the RTL: the decision
compares and counts in one cycle. Registering the neighbour comparison before the decision removes it; that is
left for the timing-closure pass with the clock tree, where the real clock arrivals replace the ideal ones.
Equivalence of the placed netlist with the RTL passes (24 s), and so do the placed and floorplan checks.
