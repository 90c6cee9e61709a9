# UNBRX

UNBRX is the ultra-narrowband burst receiver of an LPWAN base-station baseband chip. Four lanes carry I and Q of
two antennas at 26.2144 MS/s on their own recovered clocks. The block aligns them, decimates them by 256 into a
30 ms sample buffer, searches each 5 ms block with a 512-point FFT per antenna, replays detected bursts through
an NCO and integrator engine over drift hypotheses, demodulates the 10 ms DBPSK symbols against an averaged
reference, adds a frame's three copies and sends frames east on a 32-bit valid/ready stream. A request/acknowledge
register port configures it and gives test access to all nine SRAM macros. It is one flat sky130hd block at
83.3 MHz with about 37,000 cells.

![Routed layout, sign-off build](runs/unbrx_route_small.png)

The routed layout of the sign-off build (run signoff04, commit `1e91007`): six sample-buffer banks and the FFT
memory in the south row, three banks and the context memory in the north row, the soft-bit memory at the east end
under the context memory, lanes on the west edge and the frame and register ports on the east edge. Supply straps
are left out of the picture.

## Release 1.0

Release 1.0 is commit `3c5b9b6`. From a clean checkout of it, `make signoff SIGNOFF_ARGS=--release` (the sign-off
command with its release bars) gave SIGNOFF PASS with 30 checks passed, the lock and record checks among them, and
every own script passing; `make handoff` then built every hand-off view and the manifest (run release_1_0,
runs/release_1_0.rst). Its layout is byte for byte that of signoff04, and its figures are the table's below.

Closed: every target of the requirements in the table below, in the func, shift and capture modes at ss, tt and
ff, with DRC, LVS and antennas clean; the hand-off views for the chip top (doc/integration.rst). Open: the items
listed under "What is closed and what is open", none of which fails a check: SRAM figures are estimates, fill and
density are the chip top's, 41 RTL compare points rest on random cycles, three mutants survive, and the worst hold
slack is +0.025 ns.

## Targets and results

Figures come from run signoff04: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit `1e91007`
(runs/signoff04_closure.rst), which gave SIGNOFF PASS, at HYPOTHESES = 1. The release run release_1_0 at commit
`3c5b9b6` measured the same figures (runs/release_1_0.rst). Timing is from extracted parasitics with
5% OCV and the specification's uncertainty: max RC at ss_100C_1v60, min RC at ff_n40C_1v95, nominal at
tt_025C_1v80. SRAM timing and power rest on the kit's typical-only Liberty, with a 10% derate on its cells, and are
estimates. The own scripts named in the last column ran in the same build.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | about 37,000, at most 74,000 | 36,861 (sign-off count 36,838 without buffers and ties) | synthesis, sign-off size |
| cells (placed, without fill and taps) | | 49,190, with 201 hold buffers | sign-off placement |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | sign-off goals |
| die and aspect ratio | 1.6:1; die 6,660,000 to 6,670,000 um2 | 3,258.40 x 2,046.40 um (6,667,990 um2), 1.59:1, fixed at RTL freeze | sign-off placement and goals |
| utilization | 46% at the start | 46% at freeze with taps, by which the outline was fixed (doc/plan.rst, section Floorplan); 48.6% routed | floorplan, sign-off placement |
| setup slack, every mode | at least 0 | +0.70 ns worst (func, ss) | sign-off slack |
| hold slack at ss and ff, every mode | at least 0 | +0.025 ns worst (shift, ff); +0.108 ns in func | sign-off slack |
| core_clk insertion at ss | at most 3.8 ns | 3.65 ns (2.04 tt, 1.39 ff) | route-clocks |
| core_clk skew at ss | at most 0.7 ns | 0.66 ns (0.38 tt, 0.26 ff) | route-clocks |
| lane clock insertion at ss | at most 3.0 ns | 1.21 to 1.81 ns (0.66 to 0.99 tt) | route-clocks |
| lane clock skew at ss | at most 0.5 ns | 0.13 to 0.23 ns | route-clocks |
| clock pin slew at tt | at most 150 ps | 131.8 ps | sign-off clocks |
| Gray buses, source to first synchronizer | at most 6.0 ns per corner | 0.97 ns ss, 0.50 ns tt, 0.32 ns ff | gray-check |
| Gray bus bit spread | at most 1.5 ns per corner | 0.28 ns ss, 0.14 ns tt, 0.09 ns ff | gray-check |
| marker to aligned sample | at most 3 lane + 5 core cycles (174.5 ns) | 107.6 ns worst over 64 seeds (seed 37) | marker-latency |
| aligned samples bit-exact | within 50,000 cycles | 2,513 cycles worst over 80 runs (64 seeds and 8 directed cases, two seeds each; first at seed 1) | align-seeds |
| symbol at full load | at most 833,000 cycles | 614,140 cycles | bench `test=workload` |
| tracked bursts per symbol | at least 64 | 64 | bench `test=workload` |
| new detections per symbol | at least 32 x P = 32 | 32 | bench `test=workload` |
| hypotheses per read | 1 to 4 | 1 | bench `test=workload` |
| static IR drop, per rail | at most 3% | 0.04% (0.77 mV), fed at the 74 met5 pin shapes of each rail | sign-off ir |
| power, workload at 83.3 MHz | | 136 mW (71 mW SRAMs, 24 mW clock) | sign-off power |
| signal layers | met1 to met4 | met1 to met4, 3.08 m of wire | sign-off routing |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |
| RTL line and branch coverage | at least 90% | 98.5% and 97.9% | sign-off coverage |
| mutants caught | 85% of all, 70% in control | 96.7% (29 of 30), 90% (18 of 20) | sign-off mutants |

## What is closed and what is open

Closed:

- The whole flow runs from a clean checkout to GDS (`make signoff`): synthesis, floorplan, grid, early clock,
  scan, placement, the clock tree stage, global and detailed routing, the ECO stage on the extracted wires, fill,
  GDS and extraction. It repeats exactly at four threads: signoff04's routed DEF equals route11's byte for byte.
- The sign-off command gives SIGNOFF PASS on the build of commit `1e91007` from a clean checkout, in the func,
  shift and capture modes at ss, tt and ff (runs/signoff04_closure.rst), and every own script passes in the same
  build. Nothing is pending, so there is no signoff/pending. The block is signed off at the requirements' targets,
  with the SRAM figures as estimates.
- core_clk meets 3.8 ns of insertion and 0.7 ns of skew at ss on the routed wires, with leaf-level clock gates and
  tap drivers in parallel below the H-tree (doc/plan.rst, section Clock structure). The lane clock roots carry no
  delay cells; the lane port registers are listed as pin-timed offsets in the sign-off configuration, which took
  lane insertion at ss from 2.50-2.88 ns to about 1.2-1.8 ns (runs/route10_lane_roots.rst).
- The outline is fixed at 3,258.40 x 2,046.40 um from the RTL freeze (doc/plan.rst, section Floorplan), and
  utilization is measured against it.
- The two functional weaknesses of the frozen RTL are fixed and tested: a track refused by window admission in its
  payload now ends its copy at the demodulator, and a context is freed only while the detector holds no block, so
  a burst is not queued again after its last track. Both first failed in the frames run on the frozen RTL
  (doc/design_review.rst, S7 and S8).
- The three clock gates have stated idle conditions (doc/plan.rst, section Clock gates), and `make gate-check`
  asserts them in the simulator; it fails on mutant 0, which keeps the demodulator's gate open.
- The aligned-sample criterion is checked over 64 random seeds and 8 directed extremes (one lane at 0 words and
  the others at 6, lane clocks at +100 and -100 ppm against each other), two seeds each, by `make align-seeds`;
  16 seeds and the directed cases run in CI.
- The routed netlist that goes to the chip top, leaf clock-gate copies included, is proved equal to the
  synthesized netlist by the sign-off command's equiv check (67 outputs, 11,636 registers' next states, 11,633
  clocks and resets, 529 macro inputs), with scan_en and scan_mode at 0. The scan chains are checked by the shift
  simulation on the same netlist.
- The hand-off views, with the shift and capture SDC and a manifest, are built by `make handoff`
  (doc/integration.rst).

Open:

- Against the RTL itself, the sign-off command's rtl check leaves 41 of 35,480 compare points (bits of the
  detector's multiplier) on 20,000 random cycles, not proved; the project's own equivalence run on the routed
  netlist (eqcheck-final) merges the leaf gate copies after a structural check.
- Three mutants survive the sign-off mutant check (0, 90, 97), none with an effect at the ports. Mutant 0 is a
  power fault that `make gate-check` catches, but the sign-off command flattens the netlist for its mutants and
  cannot run that bench. Mutant 97 is equivalent by reasoning only: the check's proof did not finish
  (runs/mutants.rst).
- The worst hold slack is +0.025 ns, on reg_wdata[21] in shift at ff; it passes but has little margin.
- SRAM timing and power rest on typical-only views and are estimates. Metal fill is not inserted and density is
  not checked in the block: fill is left to the chip top (doc/integration.rst, section Left to the chip top).
- The lock check had nothing to compare in signoff04 (the clone lay outside the project's parent folder); the
  release run compared it and passed.

## RTL freeze

The RTL was frozen at commit `272e16a`, declared here and in runs/rtl_freeze.rst. One change followed, with its
reason in the commit: `039f216` ends a refused track's copy and frees contexts only while the detector is idle,
after two cases of the frames run failed on the frozen RTL. The netlist now has 36,861 cells and 11,627 registers
after synthesis (480,870 um2 of standard cells at freeze beside 2,467,020 um2 of SRAM macros), and 49,190 cells
with 653,926 um2 of cell area after routing, scan and repair. Later RTL changes need a reason from a report, a
review finding or a failing test, named in the commit.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, the HYPOTHESES elaboration check, the unit benches, the marker
latency check, the align criterion over 16 seeds and the directed extremes, the clock gate check, the four-state
bench, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement, the
placed-design check, early sign-off on the placed DEF, the floorplan and scan targets check, the scan shift
simulation and equivalence of the placed netlist with the RTL, and ends with a line counting the passed and failed
checks. A run of `.ci/run` with an empty HOME in a fresh clone of commit `aa7b1ef` passed all 14 checks in
6 minutes 55 seconds.

| target | does |
|---|---|
| `make synth` | synthesis into build/flow/synth/unbrx.v |
| `make floorplan`, `make place` | floorplan, grid, early clock and scan, then placement, with ss timing reports in build/flow/reports |
| `make cts` | the clock tree stage, with the clock insertion and skew check on placement parasitics |
| `make final` | routing, the ECO stage, fill and the final database, DEF, netlist and GDS in build/flow/final |
| `make spef`, `make route-report` | extraction at ss, tt and ff, and routed timing at each corner |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, the func, shift and capture SDC and a MANIFEST in build/handoff |
| `make signoff` | everything above from the committed files, the project's own scripts, then `signoff run` in every mode and corner |
| `make own-checks` | the project's own scripts on the routed database: clocks, Gray buses, marker latency, the align criterion over 64 seeds and 8 directed cases, the clock gate check, scan shift, four-state bench, floorplan targets, equivalence |
| `make bench`, `make early` | `signoff run --only lock,design,bench,coverage,mutants`, and `signoff run --early` on the placed DEF |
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
