Macro keep-outs and the storage array bound (r16 to r18)
========================================================

The floorplan check failed its keep-out rule on r15: repair buffers stood within 5 um of the soft-bit memory::

    FAIL keep-outs: _26665_ within 5 um of u_demodulator.u_soft_memory.u_macro; rebuffer11293 within 5 um ...

Tap insertion cuts the rows beside each macro, but not a row that already holds a fixed cell, and the lane
reset synchronizers are fixed before taps go in. A hard placement blockage of 10 um now lies around every macro
(r16). Detailed placement then stopped on two taps of those uncut rows that lay under a blockage
(DPL-0033); the tap script now removes taps under a hard blockage, since no cell can be placed beside them (r17).

With the lane logic moved, the 6.0 ns bound on the lane storage array read grew to -1.06 ns. Its far end is the
deskew's copy of each lane's head word, which sat in the deskew strip east of the lane regions. Those 68 flops now
belong to their lane's region (r18), which puts both ends of the bound in one region.

.. list-table::
   :header-rows: 1

   * - run
     - storage array bound (6.0 ns)
     - setup WNS
     - floorplan check
   * - r15
     - -0.224 ns
     - -0.224 ns
     - keep-outs fail
   * - r17
     - -1.060 ns
     - -1.060 ns
     - pass
   * - r18
     - +0.48 ns
     - +0.477 ns
     - pass

r18 meets every path at ss with placement parasitics, 5% OCV, uncertainty and ideal clocks; core_clk keeps
0.65 ns of slack.
