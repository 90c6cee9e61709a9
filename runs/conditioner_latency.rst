lat1: conditioner word latency
==============================

The plan's Conditioner section gives the time from the last present lane's delivery of a block's last sample
word to the block's buffer word. Its earlier figure, 119 to 141 core cycles, does not hold from that reference
point. Runs lat1 (83.3 MHz, design.json) and lat1f
(100 MHz, design_fast.json) measured it on the RTL of commit 8fdef6a, the release 1.5 RTL.

What the runs do
----------------

tests/probe/conditioner_latency_tb.sv holds one unbrx and works through its ports. The four lanes leave reset
and stream from power-up. Each seed draws:

- the spread between the earliest and the latest lane, 0 to 6 words, with one lane at 0, one at the spread and
  the other two anywhere between (a twelfth of the seeds fix the spread at 0 and another twelfth at 6 words),
- each lane clock's phase, and its period within +-100 ppm of 38.14 ns.

CONTROL is 0x0001, so the conditioner writes and the detector and engine are off, and BUFFER_SAMPLE is read
back to back through the register port.

For block m, the reference is the latest rising lane clock edge, over the four lanes, that takes stream sample
256m + 255 with lane_valid high. A word counts as written at the core_clk edge at which BUFFER_SAMPLE counts
it, that is, when the buffer's write pointer moves. The bench also checks that this edge lies inside the
bracket that the port gives, which is after the first edge that saw reg_req of the last read returning the old
count and no later than reg_ack of the first read returning the new one. A copy of the bench that puts the
write 15 core cycles late fails that check on every word (seed 3, 8 blocks).

tests/probe/conditioner_latency.sh runs 480 seeds of 32 blocks each and prints the range. These are
measurement runs, not tests, and neither CI nor sign-off runs them.

Figures
-------

Both runs passed all 480 seeds, with every word inside its port bracket.

.. list-table::
   :header-rows: 1

   * - spread of the lane skews
     - lat1, 83.3 MHz (core cycles)
     - lat1f, 100 MHz (core cycles)
   * - 0 to under 1 word
     - 107.22 to 135.18
     - 107.92 to 135.79
   * - 1 to under 2 words
     - 107.19 to 135.17
     - 107.82 to 135.81
   * - 2 to under 3 words
     - 107.19 to 135.13
     - 107.89 to 135.80
   * - 3 to under 4 words
     - 107.19 to 135.13
     - 107.82 to 135.77
   * - 4 to under 5 words
     - 107.26 to 135.16
     - 107.90 to 135.75
   * - 5 to under 6 words
     - 107.25 to 135.14
     - 107.82 to 135.78
   * - 6 words
     - 107.29 to 135.07
     - 107.82 to 135.68
   * - all words
     - 107.19 to 135.18 (16,152 words)
     - 107.82 to 135.81 (15,840 words)

The range does not follow the lane skew or the grade. The words of one run step through it from block to
block. lat1 seed 1, for example, gives 121.5, 111.9, 118.3, 124.7, 115.0 and so on. A scratch copy of the bench,
not committed, also printed the deskew's emission of each block's last sample and the combs' block-end output
for that seed over 8 blocks. It showed three stages:

- The deskew emits the block's last sample 6.5 to 7 core cycles after the last lane's edge.
- The combs give the block's last decimated value 27 to 41 cycles later. A decimation waits for slot 0 of the
  conditioner's free-running 16-cycle slot counter (conditioner_comb.sv).
- The FIR and output stages write the word 74 to 86 cycles after that. A new CIC output waits for the slot of
  the oldest FIR history entry, which moves on by one with every output (conditioner_fir.sv).

A block lasts about 813.7 core cycles at 83.3 MHz, which is not a whole number of slots, so the slot's phase at
the block's end moves from block to block. The plan states the range rounded outward, as 107 to 136 core cycles.

Against the earlier figure of 119 to 141 cycles, 6,092 of lat1's 16,152 words came earlier than 119 cycles
(5,507 of lat1f's 15,840), and no word came later than 141.
