# UNBRX

UNBRX is the ultra-narrowband burst receiver of an LPWAN base-station baseband chip. Four lanes carry I and Q of
two antennas at 26.2144 MS/s on their own recovered clocks. The block aligns them, decimates them by 256 into a
30 ms sample buffer, searches each 5 ms block with a 512-point FFT per antenna, replays detected bursts through
an NCO and integrator engine over drift hypotheses, demodulates the 10 ms DBPSK symbols against an averaged
reference, adds a frame's three copies and sends frames east on a 32-bit valid/ready stream. A request/acknowledge
register port configures it and gives test access to all nine SRAM macros. It is one flat sky130hd block at
83.3 MHz with about 36,000 cells.

![Placed layout, run r21](runs/unbrx_place_small.png)

The placed layout of run r21: six sample-buffer banks and the FFT memory in the south row, three banks and the
context memory in the north row, the soft-bit memory at the east end under the context memory, lanes on the west
edge and the frame and register ports on the east edge.

## Targets and results

Figures come from commit `12ab395` and the runs named, at HYPOTHESES = 1. Timing is at ss, 1.60 V, 100 C with
5% OCV and the specification's uncertainty, from placement parasitics with ideal clocks, because the clock trees
and routing are not built yet. SRAM timing rests on the kit's typical-only Liberty with a 10% derate and is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| cells (synthesized) | about 37,000, at most 74,000 | 36,771 | r21 synthesis |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | r21 |
| placed setup slack at ss | no worse than -0.6 ns at placement | +0.685 ns | r21 |
| placed hold slack at ss | | +0.483 ns | r21 |
| starting utilization | 46% | 46% sizing, 48.1% after scan and repair | r21 |
| aspect ratio | 1.6:1 | 3,258.4 x 2,046.4 um die, 1.59:1 | r21 |
| symbol at full load | at most 833,000 cycles | 614,140 cycles | bench `test=workload` |
| tracked bursts per symbol | at least 64 | 64 | bench `test=workload` |
| new detections per symbol | at least 32 x P = 32 | 32 | bench `test=workload` |
| hypotheses per read | 1 to 4 | 1 | bench `test=workload` |
| aligned samples bit-exact | within 50,000 cycles | 3,341 cycles after the first marker | bench `test=align` |
| marker to aligned sample | at most 3 lane + 5 core cycles (174.4 ns) | 106.7 ns worst | lane unit bench, 16 seeds |
| core_clk insertion at ss | at most 3.8 ns | 4.36 ns after the tree (2.64 ns to the tap inputs) | cts04 (tree stage), early clock report of r21 |
| core_clk skew at ss | at most 0.7 ns | 0.56 ns after the tree | cts04 |
| lane clock insertion and skew at ss | 3.0 ns, 0.5 ns | 1.23 to 1.56 ns, 0.10 to 0.17 ns | cts04 |
| Gray buses per corner, routed | 6.0 ns, 1.5 ns spread | not routed; the 6.0 ns bounds are met at placement | r21 |
| static IR drop | at most 3% per rail | not run | |
| RTL line and branch coverage | at least 90% | 98.5% and 97.7% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 85% (17 of 20) | sign-off mutants |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review table (doc/design_review.rst), the
bit-exact reference model, the full RTL at P = 1, and the eleven-run testbench, which passes on the RTL in both
simulators with the coverage and mutant bars met. Constraints cover the func, shift and capture modes. The flow
runs through detailed placement with the designed floorplan, grid, early clock, scan swap and chain stitching,
and every placed path meets its constraint at ss. Equivalence of the placed netlist with the RTL is proved, and
early sign-off passes in all three modes.

Open:

- The clock tree stage (`make cts`, not in CI yet) misses core_clk insertion: 4.36 ns at ss against 3.8 ns,
  because placement packs up to 1,373 flops under one tap and the local trees then take 1.72 ns against the
  1.10 ns left below the taps (runs/cts04_r21.rst). 1,051 register clock pins are over the 150 ps slew limit at
  typical behind the engine's gate copies. The leaf clock-gate copies are checked by a structural script, not
  proved equal.
- Routing, GDS and the full sign-off have not been run, so every routed, per-corner and layout target above is
  open.
- A tracking job dropped by window admission during its payload frees its context but does not tell the
  demodulator, so that frame's slot can only leave by a later copy; this needs an overload of the engine to
  happen.
- A burst whose last track ends before the detector has analysed that block can be queued again and cost one
  failed search.

The whole sign-off has not been run, because there is no routed layout yet; the checks that CI runs pass, so
signoff/pending holds no row.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, the HYPOTHESES elaboration check, the sign-off command's lock,
design, bench and mutant checks, the flow through placement, the placed-design check, early sign-off on the
placed DEF, the floorplan and scan targets check, the scan shift simulation and equivalence of the placed
netlist with the RTL, and ends with a line counting the passed and failed checks.

| target | does |
|---|---|
| `make synth` | synthesis into build/flow/synth/unbrx.v |
| `make floorplan`, `make place` | floorplan, grid, early clock and scan, then placement, with ss timing reports in build/flow/reports |
| `make report` | the layout picture runs/unbrx_place.png |
| `make bench` | `signoff run signoff/unbrx.toml --only lock,design,bench,mutants` |
| `make early` | `signoff run signoff/unbrx.toml --early` on the placed DEF |
| `make placed-check`, `make floorplan-check`, `make scan-sim`, `make eqcheck` | the placed-design, floorplan, scan and equivalence checks |
| `make cts` | the clock tree stage on a copy of the placed database, with the clock insertion and skew check |

Each stage reruns only when the content of its inputs changes. build/ may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, which judges every check, OpenROAD-flow-scripts with the
sky130 kit (sky130_fd_sc_hd and sky130_sram_macros), Verilator, Python 3 with NumPy and pytest, and the
synthesis, layout, simulation and equivalence tools described in tools/README.rst, which also gives their
versions and the step that each runs.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated test cases, unit benches, the scan shift bench |
| constraints/ | the SDC by mode |
| flow/ | floorplan, grid, clock, scan, placement and check scripts |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table and a record of each run that decided something |
| doc/ | the plan, the interface note, the review table and the integration notes |
| tools/ | tool-specific scripts and settings |
