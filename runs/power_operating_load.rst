Power at the operating load
===========================

Release 1.1 measured power over the workload run's full-load symbol with the four lane clocks stopped, because the
run loaded the whole 30 ms through BUFFER_APPEND. The lane clock trees, lane receivers, deskew and conditioner were
idle in the window, although in operation an aligned sample arrives on about 31% of core cycles and each of the
conditioner's two integrator chains is busy on about 63% of them. Its 77.2 mW (cell_power_mw 38.7) was therefore
the power of a block whose inputs were idle.

The workload run now streams the lanes through the whole symbol (commit f4dc416, tb/README.rst, section Workload
stream). They start after block 4 at drawn rates, phases and skews, block 5 is appended while they run, and the
conditioner writes from block 12 of the stream on, at buffer sample 3,072. The samples carry the tracked bursts on
at lane rate with noise at the loaded words' levels. The run checks the 754 words that the conditioner appends
bit-exact, block 6's analysis and the engine's outcome as before. The window is unchanged in definition and the
load too: 64 tracked bursts and 32 new detections, in 615,120 cycles (614,140 with the lanes stopped).

Measurements
------------

Only the bench changed. Each layout was measured by the sign-off power check (``signoff run --only power,goals``,
each with its own --out), and flow/power_report.py summed the instance tables with the final netlists, so that
logic counts to the units that it feeds.

- power12a: the release 1.1 layout (commit 66e304d, the routed DEF of release_1_1) with the new workload.
  power_mw 87.42, cell_power_mw 48.84 against 50.0, macro_power_mw 38.59 against 72.0. Both goals hold
  (runs/power/power12a_release_1_1_streaming.txt).
- power12b: the release 1.0 layout (a build of commit 3c5b9b6 whose DEF equals release_1_0's) with the same
  bench, which uses only the ports. power_mw 147.19, cell_power_mw 75.68, macro_power_mw 71.51
  (runs/power/power12b_release_1_0_streaming.txt).

.. list-table:: Power over the full-load symbol by part (mW), lanes stopped and streaming
   :header-rows: 1

   * - part
     - 1.0 stopped (power00)
     - 1.0 streaming (power12b)
     - 1.1 stopped (release_1_1)
     - 1.1 streaming (power12a)
   * - lane clock trees and clock multiplexers
     - 0.00
     - 0.90
     - 0.00
     - 0.91
   * - lane receivers (u_lane_rx0 to 3)
     - 0.38
     - 2.64
     - 0.38
     - 2.65
   * - deskew
     - 0.72
     - 1.24
     - 0.72
     - 1.26
   * - conditioner
     - 12.74
     - 19.08
     - 2.54
     - 8.86
   * - rest of the standard cells
     - 51.76
     - 51.82
     - 35.10
     - 35.16
   * - standard cells (cell_power_mw)
     - 65.59
     - 75.68
     - 38.74
     - 48.84
   * - SRAMs (macro_power_mw)
     - 71.50
     - 71.51
     - 38.50
     - 38.59
   * - total (power_mw)
     - 137.09
     - 147.19
     - 77.24
     - 87.42

The streaming lanes add 10.1 mW to both layouts. Of that, the lane clocks reach 1,088 elastic-buffer flops and 68
input flops at 26.2 MHz (2.3 mW with their logic and 0.9 mW in the four lane trees), the deskew's sample and head
registers take 0.5 mW more, and the conditioner 6.3 mW. In release 1.1 the conditioner's part is 2.2 mW of flops,
1.9 mW of gate copies and 4.8 mW of logic, most of it the 40-bit integrator adders and the arrays' multiplexers.
The block 6 analysis adds 0.1 mW to the detector, and the 754 buffer writes 0.08 mW to the SRAM views. The rest of
the design is within 0.1 mW of its figure with the lanes stopped.

The conditioner's arrays
------------------------

Release 1.1 rebuilt the FIR history and comb rings as arrays so that 44 group gates could stop them. In the routed
netlists, counting logic to the units that it feeds, the conditioner grew from 7,571 cells and 131,452 um2 (1.0)
to 14,142 cells and 188,178 um2 (1.1): 6,062 logic cells (44,000 um2), the 509 gate copies (11,100 um2) and
scan flops of the same count. That is nearly all of release 1.1's growth in cell area, 653,583 to 710,365 um2.

At the operating load the conditioner takes 8.86 mW against 19.08 mW in release 1.0, a saving of 10.2 mW, the same
as with the lanes stopped (12.74 to 2.54 mW). The gated flops fall from 16.8 to 2.2 mW, while the arrays' read and
hold multiplexers raise the conditioner's logic from 2.3 to 4.8 mW. Without the change the standard cells would
take about 59.0 mW at the operating load, over the 50.0 mW goal, so the arrays stay. Their area fits the fixed
outline at 49.5% utilization.

Run time
--------

The workload run takes 9.1 to 11.0 s in the sign-off bench check's Verilator build (5.7 to 7.9 s before), and
the eleven runs about 18 to 21 s against the 40 s budget. In the four-state simulator it takes 11.8 to 12.7 s
(5.0 to 6.1 s). On the release 1.1 final netlist a single run took 753 s (466 s), and the power check 1,700 s in
power12a (1,193 s in the release 1.1 reading, on its own at eight jobs); power12b took 1,357 s.

Notes
-----

- The first CI run of the new bench stopped in the sign-off command's mutants check, which could not start one
  run ("Text file busy" from prlimit on a script that it had just written). The mutants check alone was run again
  at once and passed (29 of 30 and 18 of 20, survivors 0, 90 and 97 as before).
- Release 1.1's lanes-stopped reports (runs/power/power11_signoff11.txt and the earlier ones) count logic to the
  top. The lanes-stopped columns above are the same instance tables summed again with the final netlists.
