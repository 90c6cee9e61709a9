# UNBRX

UNBRX is the ultra-narrowband burst receiver of an LPWAN base-station baseband chip. Four lanes carry I and Q of
two antennas at 26.2144 MS/s on their own recovered clocks. The block aligns them, decimates them by 256 into a
30 ms sample buffer, searches each 5 ms block with a 512-point FFT per antenna, replays detected bursts through
an NCO and integrator engine over drift hypotheses, demodulates the 10 ms DBPSK symbols against an averaged
reference, adds a frame's three copies and sends frames east on a 32-bit valid/ready stream. A request/acknowledge
register port configures it and gives test access to all nine SRAM macros. It is one flat sky130hd block at
83.3 MHz with about 37,000 cells.

![Routed layout, sign-off build](runs/unbrx_route_small.png)

The routed layout of the sign-off build: six sample-buffer banks and the FFT memory in the south row, three banks
and the context memory in the north row, the soft-bit memory at the east end under the context memory, lanes on
the west edge and the frame and register ports on the east edge. Supply straps are left out of the picture.

## Targets and results

Figures come from commit `9183f88`, built from a clean checkout by `make signoff` (runs/signoff03_release_candidate.rst),
at HYPOTHESES = 1. Timing is from extracted parasitics with 5% OCV and the specification's uncertainty: max RC at
ss_100C_1v60, min RC at ff_n40C_1v95, nominal at tt_025C_1v80. SRAM timing and power rest on the kit's
typical-only Liberty, with a 10% derate on its cells, and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | about 37,000, at most 74,000 | 36,771 (sign-off count 36,762) | synthesis |
| cells (routed, without fill and taps) | | 48,535 | sign-off placement |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | sign-off placement |
| die and aspect ratio | 1.6:1 | 3,258.4 x 2,046.4 um, 1.59:1 | sign-off placement |
| utilization | 46% at the start | 46% sizing, 48.7% routed | sign-off placement |
| setup slack, every mode | at least 0 | +0.27 ns worst (func, ss) | sign-off slack |
| hold slack at ss and ff, every mode | at least 0 | +0.10 ns worst | sign-off slack |
| core_clk insertion at ss | at most 3.8 ns | 3.66 ns (2.05 tt, 1.40 ff) | route-clocks |
| core_clk skew at ss | at most 0.7 ns | 0.59 ns (0.35 tt, 0.25 ff) | route-clocks |
| lane clock insertion at ss | at most 3.0 ns | 2.50 to 2.88 ns | route-clocks |
| lane clock skew at ss | at most 0.5 ns | 0.11 to 0.19 ns | route-clocks |
| clock pin slew at tt | at most 150 ps | within | sign-off clocks |
| Gray buses, source to first synchronizer | at most 6.0 ns per corner | 0.95 ns ss, 0.47 ns tt, 0.30 ns ff | gray-check |
| Gray bus bit spread | at most 1.5 ns per corner | 0.23 ns ss, 0.11 ns tt, 0.07 ns ff | gray-check |
| marker to aligned sample | at most 3 lane + 5 core cycles (174.5 ns) | 107.6 ns worst over 64 seeds | marker-latency |
| aligned samples bit-exact | within 50,000 cycles | 3,341 cycles after the first marker | bench `test=align` |
| symbol at full load | at most 833,000 cycles | 614,140 cycles | bench `test=workload` |
| tracked bursts per symbol | at least 64 | 64 | bench `test=workload` |
| new detections per symbol | at least 32 x P = 32 | 32 | bench `test=workload` |
| hypotheses per read | 1 to 4 | 1 | bench `test=workload` |
| static IR drop, per rail | at most 3% | 0.04% (0.77 mV), fed at the 74 met5 pin shapes of each rail | sign-off ir |
| power, workload at 83.3 MHz | | 136 mW (71 mW SRAMs, 24 mW clock) | sign-off power |
| signal layers | met1 to met4 | met1 to met4, 3.09 m of wire | sign-off routing |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |
| RTL line and branch coverage | at least 90% | 98.5% and 97.9% | sign-off coverage |
| mutants caught | 85% of all, 70% in control | 96.7% (29 of 30), 90% (18 of 20) | sign-off mutants |

## What is closed and what is open

Closed:

- The whole flow runs from a clean checkout to GDS (`make signoff`): synthesis, floorplan, grid, early clock,
  scan, placement, the clock tree stage, global and detailed routing, the ECO stage on the extracted wires, fill,
  GDS and extraction. It repeats exactly at four threads.
- core_clk meets 3.8 ns of insertion and 0.7 ns of skew at ss on the routed wires, with leaf-level clock gates and
  tap drivers in parallel below the H-tree (doc/plan.rst, section Clock structure; runs/cts05_tap_drivers.rst,
  runs/route04_clock_routing.rst). The lane clocks meet theirs.
- Setup and hold pass in the func, shift and capture modes at ss, tt and ff, with extracted parasitics.
- The project's own scripts pass on the routed database: clock insertion and skew per corner, the Gray buses per
  corner, the marker latency, the scan shift through all 12 chains with 0 and 1 through every reset synchronizer
  flop, the four-state bench, the floorplan targets and equivalence of the routed netlist with the RTL.
- The hand-off views are built by `make handoff` (doc/integration.rst).

The sign-off command gives SIGNOFF PASS on the build of commit `9183f88` from a clean checkout, in the func, shift
and capture modes at ss, tt and ff (runs/signoff03_release_candidate.rst), and nothing is pending, so there is no
signoff/pending. The
block is signed off at the requirements' targets, with the SRAM figures as estimates.

Open:

- Three mutants survive (0, 90, 97). Each changes nothing at the ports: an idle clock request or power only
  (runs/mutants.rst).
- A tracking job dropped by window admission during its payload frees its context but does not tell the
  demodulator, so that frame's slot can only leave by a later copy; this needs an overload of the engine to
  happen. Not simulated.
- A burst whose last track ends before the detector has analysed that block can be queued again and cost one
  failed search.
- SRAM timing and power rest on typical-only views and are estimates. Metal fill is not inserted, and the
  density rules are not checked (the sign-off command's density check is off by default).
- The leaf clock-gate copies are checked by a structural script before the equivalence proof, which then sees
  them merged; the copies themselves are not proved.

## RTL freeze

The RTL is frozen at commit `272e16a` (the last change to rtl/), declared here and in runs/rtl_freeze.rst. The
frozen netlist has 36,771 cells and 11,626 registers after synthesis (480,870 um2 of standard cells beside
2,467,020 um2 of SRAM macros), and 48,535 cells with 655,820 um2 of cell area after routing, scan and repair.
Later RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, the HYPOTHESES elaboration check, the unit benches, the marker
latency check, the four-state bench, the sign-off command's lock, design, bench and mutant checks, the flow through
placement, the placed-design check, early sign-off on the placed DEF, the floorplan and scan targets check, the
scan shift simulation and equivalence of the placed netlist with the RTL, and ends with a line counting the passed
and failed checks.

| target | does |
|---|---|
| `make synth` | synthesis into build/flow/synth/unbrx.v |
| `make floorplan`, `make place` | floorplan, grid, early clock and scan, then placement, with ss timing reports in build/flow/reports |
| `make cts` | the clock tree stage, with the clock insertion and skew check on placement parasitics |
| `make final` | routing, the ECO stage, fill and the final database, DEF, netlist and GDS in build/flow/final |
| `make spef`, `make route-report` | extraction at ss, tt and ff, and routed timing at each corner |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC in build/handoff |
| `make signoff` | everything above from the committed files, the project's own scripts, then `signoff run` in every mode and corner |
| `make own-checks` | the project's own scripts on the routed database: clocks, Gray buses, marker latency, scan shift, four-state bench, floorplan targets, equivalence |
| `make bench`, `make early` | `signoff run --only lock,design,bench,mutants`, and `signoff run --early` on the placed DEF |
| `make report`, `make route-picture` | the placed and routed layout pictures in runs/ |

Each stage up to placement reruns only when the content of its inputs changes. build/ may be a link to a cache
folder. Layout runs use four threads, so that they repeat exactly.

## Tools

The project needs the sign-off command `signoff`, which judges every check, OpenROAD-flow-scripts with the
sky130 kit (sky130_fd_sc_hd and sky130_sram_macros), OpenROAD and KLayout for the pictures and the GDS merge,
Verilator, Python 3 with NumPy and pytest, and the synthesis, layout, simulation and equivalence tools described in
tools/README.rst, which also gives their versions and the step that each runs.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated test cases, unit benches, the scan shift bench |
| constraints/ | the SDC by mode |
| flow/ | floorplan, grid, clock, scan, routing, ECO, extraction and check scripts |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, sign-off figures and a record of each run that decided something |
| doc/ | the plan, the interface note, the review table and the integration notes |
| tools/ | tool-specific scripts and settings |
