Cell count by HYPOTHESES (r00)
==============================

The first synthesis of the complete RTL was run at P = 1, 2 and 4 to set HYPOTHESES to the value whose cell count
lies nearest 37,000 (design review R11). Synthesis kept the nine units as modules so that each could be counted,
with the project's settings otherwise: registers kept by name and polarity, the slow corner, the flow SDC and the
kit's LEF for wire estimates. The totals are those of the hierarchical netlist, within 0.3% of the flat one at
P = 2 (40,228 cells in r12).

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - plan estimate
     - P = 1
     - P = 2
     - P = 4
   * - clock_reset
     - 200
     - 41
     - 44
     - 41
   * - lane_rx (four)
     - 3,600
     - 3,383
     - 3,450
     - 3,419
   * - deskew
     - 800
     - 506
     - 492
     - 500
   * - conditioner
     - 5,500
     - 6,610
     - 6,719
     - 6,828
   * - sample_buffer
     - 1,500
     - 839
     - 856
     - 843
   * - detector
     - 9,600
     - 11,066
     - 11,056
     - 11,009
   * - engine
     - 5,000 + 3,000 P
     - 9,721
     - 13,799
     - 20,845
   * - demodulator
     - 3,500
     - 2,836
     - 2,796
     - 2,831
   * - reg_port
     - 2,000
     - 1,037
     - 1,041
     - 1,030
   * - top-level glue
     - 
     - 152
     - 149
     - 159
   * - total
     - 34,900 / 37,900 / 43,900
     - 36,191
     - 40,402
     - 47,505

P = 1 lies 809 cells from 37,000 and P = 2 lies 3,402 from it, so the design is built with HYPOTHESES = 1. The
workload case holds 32 new bursts accordingly (32 x P), and a search costs 16,384 cycles, which leaves the load per
symbol at 591,872 cycles.

The detector is 1,500 cells over its estimate because its 64-entry queue (2,048 bits of flops and the neighbour
comparators) alone takes about 9,700 cells before optimization. The engine is 20% over its estimate, mostly the
two mixers per hypothesis (about 1,450 cells each) and the 512-bit mask with its rebuild logic (about 2,600). The
conditioner holds 1,152 flops of FIR history, which keeps the FIR exactly as the plan defines it after a block cut
short.

The counts come from synthesis (tools/README.rst gives the tool and its version) with tools/synth.tcl's settings and ``set_keep_hierarchy`` on the nine units.
Layout runs up to r12 used P = 2, before this count was taken on the finished RTL.
