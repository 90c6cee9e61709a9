# UNBRX

UNBRX is the ultra-narrowband burst receiver of an LPWAN base-station baseband chip. Four lanes carry I and Q of
two antennas at 26.2144 MS/s on their own recovered clocks. The block aligns them, decimates them by 256 into a
30 ms sample buffer, searches each 5 ms block with a 512-point FFT per antenna, replays detected bursts through
an NCO and integrator engine over drift hypotheses, demodulates the 10 ms DBPSK symbols against an averaged
reference, adds a frame's three copies and sends frames east on a 32-bit valid/ready stream. A request/acknowledge
register port configures it and gives test access to all nine SRAM macros. It is one flat sky130hd block at
83.3 MHz with about 37,000 cells, with a 100 MHz speed grade in the same outline. Every build carries spare cells
and a metal revision field, so that a late logic fix can be made in the metal layers alone; the first such ECO
is configuration unbrx_eco1.

![Routed layout, sign-off build](runs/unbrx_route_small.png)

The routed layout of the release outline, unbrx, in the release 1.5 build (run release_1_5, commit `6128404`):
three sample-buffer banks (SB0 to SB2) and the FFT memory in the south row, three banks (SB3 to SB5) and the
context memory in the north row, the soft-bit memory at the east end under the context memory, lanes on the west
edge and the frame and register ports on the east edge. The blue squares are the 108 clusters of spare cells.
Supply straps are left out of the picture. The compact outline, unbrx_compact, is runs/unbrx_compact_route.png,
and the 100 MHz grade, unbrx_fast, which has the same floorplan, is runs/unbrx_fast_route.png.

## Release 1.5

Release 1.5 puts the base for metal-only changes into all three builds, makes the first metal-only ECO on unbrx
as its own configuration, unbrx_eco1 (doc/plan.rst, section Spare cells and metal-only changes), and mends four
functional faults that a reading of its RTL found (doc/design_review.rst, R6.1 to R6.4). It is the build of
commit `6128404`: in a clean checkout of that commit, `make CONFIG=... signoff-config SIGNOFF_ARGS=--release`
ran for the four configurations, the three base builds side by side and unbrx_eco1 after them on unbrx's base,
and `make CONFIG=... handoff-config`, the step of `make handoff`, built the four sets of views (run release_1_5,
runs/release_1_5.rst).

| configuration | verdict of run release_1_5 |
|---|---|
| unbrx | SIGNOFF PASS, 30 passed; every own script passed |
| unbrx_compact | SIGNOFF PASS, 30 passed; every own script passed |
| unbrx_fast | SIGNOFF PASS, 30 passed; every own script passed at 10.0 ns |
| unbrx_eco1 | SIGNOFF PASS, 31 passed, the frozen check among them (cells added, removed, moved and resized 0; 61 nets rerouted); every own script passed, in a second run once the machine had the model tests' Python package |

Every release 1.4 target holds in each build. The plan's margin of 1.0 mW between the standard cells' power and
its goal holds in unbrx (1.15 mW), unbrx_fast (2.09 mW) and unbrx_eco1 (1.15 mW) and is missed by 0.06 mW in
unbrx_compact (0.94 mW); see "What is closed and what is open".

What changed:

- A lane that lost one word no longer moves the block start: the deskew counts the aligned samples and places
  the block start at 256, and a marker at any other sample is that lane's slip alone (R6.1).
- ENGINE_STATUS bit 0 stays set between two ready jobs (R6.2).
- A copy dropped at its header, or a track refused by admission, mutes its context (CTX word 0 bit 30) until the
  burst's symbol 41 instead of freeing it, so the burst's later blocks are not detected as a new burst and no
  frame leaves for a tag that was not sent (R6.3).
- The detection queue holds 64 P entries, so P = 2 and 4 keep every new detection that they must sustain; at
  P = 1 nothing changes (R6.4).
- Each fault has a top-level bench of its own in tests/top (`make top-tests`, in CI and among the own scripts),
  which failed on the earlier RTL (runs/mends15_relayout.rst).
- The chain stitching buffers every scan_in port, and the routed ECO stage repairs slew and capacitance again on
  the routed wires (runs/mends15_relayout.rst).
- A unit bench makes one lane absent 270 times and checks that LANE_ABSENT saturates at 255
  (tests/unit/lane_absent_tb.sv), for a mutant that the locked bench does not reach (runs/mutants.rst).
- CAPABILITY bits 7:4 (METAL_REVISION) come from four kit tie cells behind rtl/revision_bit.sv, held through
  synthesis and the flow's tie repair and fixed beside the read logic they drive; the base reads 0, so the locked
  bench holds (review R5.1, runs/rtl_freeze.rst).
- Every build carries spare clusters of 18 cells and a tie cell on a 200 um grid, denser over the register port
  and the units' control: 108 clusters (2,052 cells, 17,567 um2) in the release outline and 81 in the compact one.
  They are fixed before global placement, held from every repair, on no scan chain or clock tree, and named in no
  sign-off table; the placed check, the floorplan check and the equivalence netlist leave them out by name
  (E3, E5).
- Free row sites take decap_12 down to decap_3 ahead of plain fill, with a fill_1 beside every tie cell: about
  255,000 decap cells (3.04 mm2) in the release outline. The floorplan check counts decap with fill (R5.2, E2).
- The tree's repair sizes down cells on paths with more than 5% of the period of setup slack
  (runs/base15_spares_decap.rst).
- unbrx_eco1 saturates both halves of DETECT_OVERRUN at 65,535 and reads METAL_REVISION 1, from 22 spares of four
  clusters, with no cell added, removed, moved or resized and its 62 nets routed again on met1 to met4 (61 rerouted by the
  frozen check's count). The ECO script runs on the release's unbrx base as it ran on the first one
  (runs/eco1_metal_only.rst, runs/release_1_5.rst). Its RTL, model and bench changes are patches in eco/unbrx_eco1; its LEF and SDC
  views are unbrx's, so a chip top swaps the GDS, netlist, SPEF and Liberty only (doc/integration.rst, section
  Metal revisions).
- The review's findings E1 to E5, the reading's R5.1 to R5.3 and R6.1 to R6.4 are in doc/design_review.rst.

Open: the items under "What is closed and what is open".

## Release 1.4

Release 1.4 is commit `d087f38`. It adds the 100 MHz speed grade, configuration unbrx_fast: the same function,
RTL, outline, pins and targets with core_clk at 10.0 ns, so that the chip top can take either grade in the release
outline. unbrx and unbrx_compact stay as released in 1.3. From a clean checkout of it beside the locked limits,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for all three configurations, each with 30 checks passed,
the lock, record and goals checks among them, and every own script passing for each at its period; `make handoff`
then built each configuration's views and manifest in its own folder (run release_1_4, runs/release_1_4.rst, with
the worst path of each mode for each configuration). The routed DEFs of unbrx and unbrx_compact are byte for byte
release 1.3's. The figures of the grade's table below come from run signoff14f (`make CONFIG=unbrx_fast
signoff-config SIGNOFF_ARGS=--record` in a clean checkout of commit `cbe3138`, runs/fast02_route_signoff.rst),
whose layout and figures the release run repeats.

What changed:

- Each grade's SDCs set core_clk's period (constraints/unbrx_*.sdc at 12.0 ns, constraints/unbrx_fast_*.sdc at
  10.0 ns) and source shared bodies (constraints/*_mode.tcl), which also put the func and capture scan port
  budgets at half the period. Each configuration sets its own design file and modes; the shared sign-off file
  keeps only what the grades share. `make CONFIG=unbrx_fast` synthesizes at 10.0 ns in build/fast/flow and lays
  the netlist out in the release outline in build/fast, and `make signoff` and `make handoff` take all three
  configurations.
- The own checks take core_clk's period and the RTL define from the configuration: the bench script, the unit
  benches and the marker latency, whose limit is 3 lane plus 5 core cycles (164.4 ns at 10.0 ns, 174.4 ns at
  12.0 ns). A copy of the RTL eight core cycles slower fails it at 10.0 ns and would pass the old limit
  (runs/fast_own_checks.rst).
- No RTL changed. The released layout fails 685 endpoints at 10.0 ns, worst -1.645 ns, but the same RTL
  synthesized at 10.0 ns meets it at placement, after the tree and routed (runs/fast01_timing.rst), so the grade
  define UNBRX_FAST, which only design_fast.json sets, guards no code. The 83.3 MHz netlist is byte for byte
  release 1.3's, and so are the routed DEFs of unbrx and unbrx_compact.
- The review's findings F1 to F3 and the reading's R4.1 are in doc/design_review.rst. The plan has a section
  Speed grade, and doc/integration.rst says which views belong to which grade.

## Release 1.3

Release 1.3 is commit `539e6fa`. It signs the block off in two outlines from one synthesized netlist: unbrx, the
release outline of 3,258.40 x 2,046.40 um, and unbrx_compact, a derivative of 2,993.20 x 1,872.32 um (5,604,228 um2,
16.0% smaller) that the chip top can take in its place. From a clean checkout of it beside the locked limits,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for both configurations, each with 30 checks passed, the
lock, record and goals checks among them, and every own script passing for both; `make handoff` then built each outline's hand-off views and manifest in its own folder (run
release_1_3, runs/release_1_3.rst). The unbrx build's routed DEF is byte for byte release 1.2's, and its figures are
the first table's below; the compact build's are the second's.

What changed:

- Each outline's figures (die, macro positions, pin ranges, clock taps, the soft channel's blockage and the
  floorplan check's utilization window) come from one file for each configuration (flow/outline/), and one set of
  layout scripts reads them. `make` takes `CONFIG=unbrx` or `CONFIG=unbrx_compact`; `make signoff` and
  `make handoff` take both (`CONFIGS` selects), the compact one in build/compact.
- The compact outline is derived in doc/plan.rst, section Compact outline, with the review's findings C1 to C4
  (doc/design_review.rst). It starts at 54.2% utilization, forced by the area cap, and routes at 58.6%. Its H-tree
  places the taps of the quadrant under the soft-bit memory on their own grid, and the trunk script fails when two
  taps stand within 50 um.
- The ECO stage returns a clock cell of the local trees that legalization pushed more than 25 um to its place,
  which took the compact build's core_clk skew at ss from 0.848 to 0.641 ns (runs/compact03_clock_and_route.rst);
  the release outline has no such move.
- R3.1: the picture caption above now puts three banks and the FFT memory in the south row.

Open: the items listed under "What is closed and what is open", none of which fails a check. Both outlines'
standard cells have about 1.2 mW of margin to their 50.0 mW goal at the operating load, and the compact outline's
setup and port hold margins are smaller than the release outline's (+0.196 and +0.071 ns against +0.617 and
+0.091 ns).

## Release 1.2

Release 1.2 is commit `e4ef159`. From a clean checkout of it beside the locked limits, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS with 30 checks passed, the lock, record and goals checks among them, and
every own script passing; `make handoff` then built every hand-off view and the manifest (run release_1_2,
runs/release_1_2.rst). Its routed DEF is byte for byte that of signoff12 and release_1_1, and its figures are the
table's below.

What changed: power is now measured at the operating load. The workload run streams the four lanes through the
full-load symbol and checks every word that the conditioner appends (tb/README.rst, section Workload stream), so
the lane clock trees, lane receivers, deskew and conditioner are active in the window, as in use. The block takes
87.4 mW there, 48.8 mW in the standard cells against the goal of 50.0 mW and 38.6 mW for the SRAMs against 72.0 mW
(release 1.1 gave 77.2, 38.7 and 38.5 mW with the lanes stopped). The conditioner's arrays save 10.2 mW at that
load (runs/power_operating_load.rst). The RTL and the layout are release 1.1's, and every release 1.1 target is
still met.

Open: the items listed under "What is closed and what is open", none of which fails a check. The standard cells
have 1.2 mW of margin to their power goal at the operating load.

## Release 1.1

Release 1.1 is commit `66e304d`. From a clean checkout of it beside the locked limits, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS with 30 checks passed, the lock, record and goals checks among them, and
every own script passing; `make handoff` then built every hand-off view and the manifest (run release_1_1,
runs/release_1_1.rst). Its routed DEF is byte for byte that of signoff11, and its figures are those of
runs/release_1_1.rst. Its timing, clock and layout figures are those of the table below, and its power, measured
with the lanes stopped, is the release 1.1 column of the power table.

What changed: the power over the symbol at full load, measured then with the lanes stopped, fell from 137.1 to 77.2
mW at the same function, timing and outline, the standard cells from 65.6 to 38.7 mW against the goal of 50.0 mW and
the SRAM figure from 71.5 to 38.5 mW against 72.0 mW. Clock gates now stop each register group that holds and each
SRAM port without an access (doc/plan.rst, sections Register group gates and Chip selects and port clocks;
runs/power_recovery.rst). The flow repairs port hold to a 0.10 ns margin, shift view included, and no longer pads
the lane reset crossings with hold cells (runs/route12_port_hold.rst). Every target of release 1.0 is still met.

Open: the items listed under "What is closed and what is open", none of which fails a check: SRAM figures are
estimates, fill and density are the chip top's, 32 RTL compare points rest on random cycles, three mutants survive,
branch coverage is 95.9%, and the gates stay at leaf level.

## Release 1.0

Release 1.0 is commit `3c5b9b6`. From a clean checkout of it, `make signoff SIGNOFF_ARGS=--release` (the sign-off
command with its release bars) gave SIGNOFF PASS with 30 checks passed, the lock and record checks among them, and
every own script passing; `make handoff` then built every hand-off view and the manifest (run release_1_0,
runs/release_1_0.rst). Its figures are in runs/release_1_0.rst and in the 1.0 column of the power table below.
It stays buildable from its commit.

## Targets and results

Figures come from run release_1_5: `make CONFIG=unbrx signoff-config SIGNOFF_ARGS=--release` in a clean checkout
of commit `6128404` (runs/release_1_5.rst), which gave SIGNOFF PASS, at HYPOTHESES = 1, with the spare cells,
revision cells and decap in the layout. Timing is from extracted parasitics with 5% OCV and the specification's
uncertainty: max RC at ss_100C_1v60, min RC at ff_n40C_1v95, nominal at tt_025C_1v80. SRAM timing and power rest
on the kit's typical-only Liberty, with a 10% derate on its cells, and are estimates. The own scripts named in the
last column ran in the same build.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | about 37,000, at most 74,000 | 40,848 (sign-off count 40,839 without buffers and ties), 11,677 registers | synthesis, sign-off size |
| cells (placed, without fill, decap and taps) | | 56,688, with the 2,052 spare cells | sign-off placement |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | sign-off goals |
| die and aspect ratio | 1.6:1; die 6,660,000 to 6,670,000 um2 | 3,258.40 x 2,046.40 um (6,667,990 um2), 1.59:1, fixed at RTL freeze | sign-off placement and goals |
| utilization | 46% at the start | 46% at freeze with taps, by which the outline was fixed (doc/plan.rst, section Floorplan); 49.8% routed | floorplan, sign-off placement |
| setup slack, every mode | at least 0 | +0.697 ns worst (func and capture, ss) | sign-off slack |
| hold slack at ss and ff, every mode | at least 0 | +0.107 ns worst (func, shift and capture, ff, inside the demodulator's slot table) | sign-off slack |
| port hold slack at ff, every mode | at least +0.05 ns (flat chip top) | at least +0.107 ns, the worst hold of any path | sign-off slack reports |
| core_clk insertion at ss | at most 3.8 ns | 3.66 ns (2.04 tt, 1.39 ff) | route-clocks |
| core_clk skew at ss | at most 0.7 ns | 0.525 ns (0.294 tt, 0.208 ff) | route-clocks |
| lane clock insertion at ss | at most 3.0 ns | 1.31 to 1.79 ns | route-clocks |
| lane clock skew at ss | at most 0.5 ns | 0.14 to 0.20 ns | route-clocks |
| clock pin slew at tt | at most 150 ps | 135.7 ps | sign-off clocks |
| Gray buses, source to first synchronizer | at most 6.0 ns per corner | 1.36 ns ss, 0.70 ns tt, 0.45 ns ff | gray-check |
| Gray bus bit spread | at most 1.5 ns per corner | 0.24 ns ss, 0.15 ns tt, 0.10 ns ff | gray-check |
| marker to aligned sample | at most 3 lane + 5 core cycles (174.4 ns) | 107.6 ns worst over 64 seeds (seed 37) | marker-latency |
| aligned samples bit-exact | within 50,000 cycles | 2,513 cycles worst over 80 runs (64 seeds and 8 directed cases, two seeds each) | align-seeds |
| symbol at full load | at most 833,000 cycles | 615,120 cycles, lanes streaming | bench `test=workload` |
| tracked bursts per symbol | at least 64 | 64 | bench `test=workload` |
| new detections per symbol | at least 32 x P = 32 | 32 | bench `test=workload` |
| hypotheses per read | 1 to 4 | 1 | bench `test=workload` |
| standard-cell power over the full-load symbol, lanes streaming | at most 50.0 mW, with at least 1.0 mW to spare | 48.85 mW, 1.15 mW under (48.33 mW before the mends of release 1.5; 75.7 mW on release 1.0's layout) | sign-off power, goals |
| SRAM power over the full-load symbol, lanes streaming | at most 72.0 mW | 38.60 mW: 2.60 mW from the views, 36.0 mW added by the configuration | sign-off power, goals |
| static IR drop, per rail | at most 3% | 0.023% (0.42 mV), fed at the 74 met5 pin shapes of each rail | sign-off ir |
| signal layers | met1 to met4 | met1 to met4, 3.44 m of wire | sign-off routing |
| DRC, LVS, antennas | clean | clean, with decap in the rows | sign-off drc, lvs, antenna |
| RTL line and branch coverage | at least 90% | 98.6% (1,801 of 1,827) and 95.8% (914 of 954) | sign-off coverage |
| mutants caught | 85% of all, 70% in control | 93.3% (28 of 30), 90% (18 of 20); survivors 0, 8, 90 and 98 (runs/mutants.rst) | sign-off mutants |
| spare cells | clusters within about 150 um of every register | 108 clusters, 2,052 cells; 3 registers lie farther, the FFT memory's write-mask flops at up to 488 um, and every other within 143 um (142 um for all on the placement before the mends) | flow/spares.tcl, `make spare-reach` |

The power over the symbol at full load, at tt, by part. Releases 1.2 and 1.5 measure it with the four lanes
streaming (615,155 and 615,120 core cycles of the workload run); releases 1.0 and 1.1 measured it with the lanes stopped (614,168
cycles). The sign-off command adds 4 mW to each SRAM for the requirements' IR drop assumption, beside what the
views give on the workload. Clock buffer cells that repair put on data nets count as logic here.

| part (mW) | release 1.0, lanes stopped (power00) | release 1.1, lanes stopped (signoff11) | release 1.2, lanes streaming (signoff12) | release 1.5, lanes streaming (release_1_5) |
|---|---|---|---|---|
| SRAM views on the workload | 35.5 | 2.5 | 2.6 | 2.6 |
| SRAM, 4 mW a macro added by the configuration | 36.0 | 36.0 | 36.0 | 36.0 |
| flops | 36.0 | 13.7 | 17.5 | 17.6 |
| clock gates and their leaf copies | 9.7 | 7.4 | 8.2 | 8.3 |
| clock buffers and inverters | 14.6 | 11.3 | 12.3 | 12.2 |
| logic | 5.3 | 6.3 | 10.9 | 10.8 |
| standard cells (cell_power_mw) | 65.6 | 38.7 | 48.8 | 48.8 |
| total (power_mw) | 137.1 | 77.2 | 87.4 | 87.4 |

Release 1.5 has the spares and decap, the 50 registers of the RTL mends and a new placement; it differs from
release 1.2 by less than 0.2 mW in every part. The streaming lanes add 10.1 mW: 0.9 mW in the lane trees, 2.3 mW in the lane receivers, 0.5 mW in the deskew and
6.3 mW in the conditioner. On release 1.0's layout the same bench gives 147.2 mW, 75.7 mW in the standard cells
(runs/power_operating_load.rst).

runs/power holds the reports of flow/power_report.py by unit, register group and class; those of release 1.5 are
runs/power/power_release15u_unbrx.txt, power_release15c_compact.txt and power_release15f_fast.txt.

### unbrx_compact

Figures of the compact outline come from run release_1_5: `make CONFIG=unbrx_compact signoff-config
SIGNOFF_ARGS=--release` in a clean checkout of commit `6128404` (runs/release_1_5.rst), which gave SIGNOFF PASS,
with the same netlist, bench, corners and derates as above. Figures of the RTL and the bench (cells synthesized,
symbol cycles, bursts, coverage, mutants, marker latency, align seeds) are the same as unbrx's and were measured
again in that run.

| target | limit | measured | source |
|---|---|---|---|
| die area and aspect ratio | at most 5,668,000 um2, 1.6:1 | 2,993.20 x 1,872.32 um (5,604,228 um2, 16.0% below the release outline), 1.60:1 | sign-off placement and goals |
| utilization | stated for this outline | 54.2% at the floorplan, forced by the area cap (doc/plan.rst, section Compact outline); 58.9% routed, within the check's 53 to 61% | floorplan, floorplan-check-final |
| cells (synthesized; placed, without fill, decap and taps) | about 37,000, at most 74,000 | 40,848; 56,203 placed, with the 1,539 spare cells | synthesis, sign-off placement |
| setup slack, every mode | at least 0 | +0.452 ns worst (func and capture, ss) | sign-off slack |
| hold slack at ss and ff, every mode | at least 0 | +0.080 ns worst (shift, ff, reg_wdata[12]); +0.107 ns in func and capture | sign-off slack |
| port hold slack at ff, every mode | at least +0.05 ns (flat chip top) | +0.080 ns (shift, reg_wdata[12]); func and capture at least +0.107 ns | sign-off slack reports |
| core_clk insertion at ss | at most 3.8 ns | 3.53 ns (1.99 tt, 1.36 ff) | route-clocks |
| core_clk skew at ss | at most 0.7 ns | 0.619 ns (0.345 tt, 0.234 ff) | route-clocks |
| lane clock insertion and skew at ss | at most 3.0 and 0.5 ns | 1.17 to 1.30 ns, skew 0.12 to 0.17 ns | route-clocks |
| clock pin slew at tt | at most 150 ps | 131.9 ps | sign-off clocks |
| Gray buses, delay and bit spread | at most 6.0 and 1.5 ns per corner | 0.99, 0.51 and 0.33 ns at ss, tt and ff; spread 0.30, 0.14 and 0.10 ns | gray-check |
| marker to aligned sample; aligned samples | 174.4 ns; 50,000 cycles | 107.6 ns worst over 64 seeds; 2,513 cycles worst over 80 runs | marker-latency, align-seeds |
| symbol at full load, bursts, detections, hypotheses | as unbrx | 615,120 cycles, 64 tracked bursts, 32 new detections, 1 hypothesis a read | bench `test=workload` |
| standard-cell power over the full-load symbol, lanes streaming | at most 50.0 mW, with at least 1.0 mW to spare | 49.06 mW, 0.94 mW under: the goal is met, the 1.0 mW margin is missed by 0.06 mW (48.16 mW before the mends of release 1.5) | sign-off power, goals |
| SRAM power over the full-load symbol, lanes streaming | at most 72.0 mW | 38.60 mW: 2.60 mW from the views, 36.0 mW added by the configuration | sign-off power, goals |
| static IR drop, per rail | at most 3% | 0.023% (0.41 mV), fed at the 68 met5 pin shapes of each rail | sign-off ir |
| signal layers | met1 to met4 | met1 to met4, 3.30 m of wire | sign-off routing |
| DRC, LVS, antennas | clean | clean, with decap in the rows | sign-off drc, lvs, antenna |
| RTL line and branch coverage; mutants caught | 90%; 85% of all and 70% in control | 98.6% and 95.8%; 93.3% and 90%, survivors 0, 8, 90 and 98 as in unbrx | sign-off coverage, mutants |
| scan shift, four-state bench, equivalence of the routed netlist, group gates, SRAM accesses, top-level benches | pass | pass, 12 chains restitched on the compact placement | own scripts |
| spare cells | clusters within about 150 um of every register | 81 clusters, 1,539 cells; 45 registers lie farther, up to 357 um: 33 read registers of the context memory and 12 of the engine's mask (38, up to 296 um, before the mends) | flow/spares.tcl, `make spare-reach` |

The compact outline's power by unit is in runs/power/power_release15c_compact.txt: 17.59 mW in flops, 8.38 mW in
clock gates, 12.00 mW in clock buffers and 11.09 mW in logic, against 17.63, 8.26, 12.17 and 10.79 mW on the
release outline (runs/power/power_release15u_unbrx.txt). Its logic takes 0.30 mW more, nearly all in the buffers
that placement adds for the slew, load and fanout limits (runs/release_1_5.rst).

### unbrx_fast

Figures of the 100 MHz grade come from run release_1_5: `make CONFIG=unbrx_fast signoff-config
SIGNOFF_ARGS=--release` in a clean checkout of commit `6128404` (runs/release_1_5.rst), which gave SIGNOFF PASS,
with its own netlist synthesized at 10.0 ns and the same outline, bench, corners and derates as unbrx. The bench
and every own script ran at 10.0 ns.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 10.0 ns | 10.0 ns in every mode's SDC; synthesis targets 10.00 ns | sign-off sdc, synth-period |
| die and utilization | the release outline, 6,660,000 to 6,670,000 um2 | 3,258.40 x 2,046.40 um (6,667,990 um2); 50.0% routed | sign-off placement and goals, floorplan-check-final |
| cells (synthesized; placed, without fill, decap and taps) | about 37,000, at most 74,000 | 42,483 (sign-off count 42,474); 61,422 placed, with the 2,052 spare cells | synthesis, sign-off placement |
| setup slack, every mode | at least 0 | +0.061 ns worst (func and capture, ss): scan_in[10] to the scan input of its chain's first flop, a path that carries data in shift mode only; the worst path between registers has +0.674 ns (u_conditioner.slot[0] to u_conditioner.u_fir.operand[1]) | sign-off slack |
| hold slack at ss and ff, every mode | at least 0 | +0.074 ns worst (shift, ff, reg_addr[12]); +0.098 ns in func and capture | sign-off slack |
| port hold slack at ff, every mode | at least +0.05 ns (flat chip top) | +0.074 ns (shift, reg_addr[12]); func and capture at least +0.098 ns | sign-off slack reports |
| core_clk insertion at ss | at most 3.8 ns | 3.71 ns (2.09 tt, 1.42 ff) | route-clocks |
| core_clk skew at ss | at most 0.7 ns | 0.639 ns (0.378 tt, 0.260 ff) | route-clocks |
| lane clock insertion and skew at ss | at most 3.0 and 0.5 ns | 1.32 to 1.72 ns, skew 0.12 to 0.24 ns | route-clocks |
| clock pin slew at tt | at most 150 ps | 131.3 ps | sign-off clocks |
| Gray buses, delay and bit spread | at most 6.0 and 1.5 ns per corner | 1.05, 0.54 and 0.35 ns at ss, tt and ff; spread 0.20, 0.10 and 0.07 ns | gray-check |
| marker to aligned sample | at most 3 lane + 5 core cycles (164.4 ns) | 89.9 ns worst over 64 seeds (seed 11) | marker-latency |
| aligned samples bit-exact | within 50,000 cycles | 2,996 cycles worst over 80 runs | align-seeds |
| symbol at full load, bursts, detections, hypotheses | at most 833,000 cycles; 64; 32; 1 to 4 | 615,296 cycles, 64 tracked bursts, 32 new detections, 1 hypothesis a read | bench `test=workload` |
| standard-cell power over the full-load symbol, lanes streaming | at most 60.0 mW, with at least 1.0 mW to spare | 57.91 mW, 2.09 mW under (57.28 mW before the mends of release 1.5) | sign-off power, goals |
| SRAM power over the full-load symbol, lanes streaming | at most 72.0 mW | 39.07 mW: 3.07 mW from the views, 36.0 mW added by the configuration | sign-off power, goals |
| static IR drop, per rail | at most 3% | 0.024% (0.43 mV), fed at the 74 met5 pin shapes of each rail | sign-off ir |
| signal layers | met1 to met4 | met1 to met4, 3.51 m of wire | sign-off routing |
| DRC, LVS, antennas | clean | clean, with decap in the rows | sign-off drc, lvs, antenna |
| RTL line and branch coverage; mutants caught | 90%; 85% of all and 70% in control | 98.6% and 95.8%; 93.3% and 90%, survivors 0, 8, 90 and 98 as at 83.3 MHz | sign-off coverage, mutants |
| scan shift, four-state bench, equivalence of the routed netlist, unit and group gates, SRAM accesses, top-level benches | pass | pass at 10.0 ns | own scripts |
| spare cells | clusters within about 150 um of every register | 108 clusters, 2,052 cells; 4 read registers of the context memory lie farther, up to 159 um (3 write-mask flops up to 487 um before the mends) | flow/spares.tcl, `make spare-reach` |

The grade's power by unit is in runs/power/power_release15f_fast.txt: 20.43 mW in flops, 9.87 mW in clock gates,
14.33 mW in clock buffers and 13.29 mW in logic, against 17.63, 8.26, 12.17 and 10.79 mW at 83.3 MHz.

### unbrx_eco1

Figures of the metal-only ECO come from run release_1_5: `make CONFIG=unbrx_eco1 signoff-config
SIGNOFF_ARGS=--release` in a clean checkout of commit `6128404`, on unbrx's base from the same checkout, which gave
SIGNOFF PASS with 31 checks passed (runs/release_1_5.rst; the procedure is runs/eco1_metal_only.rst). It has
unbrx's limits, outline, grade, corners and derates, with its own design file (the patched RTL, bench and model)
and the patched RTL's netlist as the reference for equivalence. Every unbrx target above holds for it; the table
gives its own targets and the figures that moved.

| target | limit | measured | source |
|---|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | sign-off frozen, goals |
| base layers, pins, pin order, outline, clock tree, met5 and via4 | unchanged from unbrx's routed DEF | unchanged (7 of 7 items) | sign-off frozen |
| nets rerouted | the ECO's nets only, listed in its record | 61 by the frozen check's count, at most the 62 nets that the ECO routes again: the 32 counter outputs, the two increment nets, 22 new nets, the tie nets of four clusters (spare_57, spare_50, spare_31, spare_37) and the revision bit | sign-off frozen, goals; the ECO's record |
| CAPABILITY; DETECT_OVERRUN halves | 0x5542001P; saturate at 65,535 | 0x5542001P in every bench run; both halves hold at 65,535 (unit bench; the lost count also through the ports in 344 blocks) | bench, `make eco-overrun`, `make eco-unit-tests` |
| equivalence with the patched RTL's netlist | pass | pass (40,978 synthesized cells in the sign-off count) | sign-off equiv, rtl |
| setup and hold slack, every mode | at least 0; port hold +0.05 ns | +0.694 ns (func and capture, ss); +0.107 ns (func, shift and capture, ff), ports at least as much | sign-off slack |
| ECO paths at ss | at least 0 | lost counter D +2.525 ns (+3.310 ns in unbrx), skipped counter D +4.843 ns; worst new slew 0.335 ns | `make CONFIG=unbrx_eco1 eco-paths` |
| core_clk insertion and skew at ss | at most 3.8 and 0.7 ns | 3.66 and 0.527 ns (unbrx 0.525 ns) | route-clocks |
| standard-cell power over the full-load symbol | at most 50.0 mW, with at least 1.0 mW to spare | 48.85 mW, 1.15 mW under | sign-off power, goals |
| static IR drop; wire | at most 3%; met1 to met4 | 0.023% (0.42 mV); 3.44 m | sign-off ir, routing |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |
| coverage; mutants caught | 90%; 85% of all and 70% in control | 98.8% and 96.0%; 93.3% and 90% (survivors 0, 8, 90 and 98, as in unbrx) | sign-off coverage, mutants |
| LEF, SDC views | equal to unbrx's | equal (SHA-256), so a chip top swaps GDS, netlist, SPEF and Liberty only | make handoff (eco-lef-check) |
| own scripts | pass | all 15 pass, the ECO's model tests, unit benches and overrun run among them | own scripts |


## What is closed and what is open

Closed:

- The whole flow runs from a clean checkout to GDS (`make signoff`): synthesis, floorplan, grid, early clock,
  scan, placement, the clock tree stage, global and detailed routing, the ECO stage on the extracted wires, fill,
  GDS and extraction. It repeats exactly at four threads.
- The sign-off command gives SIGNOFF PASS on both outlines' builds from clean checkouts, in the func, shift and
  capture modes at ss, tt and ff, with both power goals at the operating load: unbrx at commit `f4dc416`
  (runs/signoff12_operating_load.rst) and again at release 1.3, unbrx_compact at commit `1c34747`
  (runs/signoff13_compact.rst) and at release 1.3 (runs/release_1_3.rst), and every own script passes in the same
  builds. Nothing is pending: the project keeps no tb/pending rows, so no configuration has an open item. Both are
  signed off at the requirements' targets, with the SRAM figures as estimates.
- Power: 67 clock gates of the RTL (the three unit gates, 46 register group gates and 18 SRAM port gates) keep the
  clock off every group that holds. Every gate has scan_en as its test enable. `make group-gate-check` compares each
  group and port gate's enable with its stated open condition on every cycle and fails on a gate held open;
  `make sram-access` counts each macro's reads and writes over the full-load symbol.
- core_clk meets 3.8 ns of insertion and 0.7 ns of skew at ss on the routed wires, with every gate copied at leaf
  level and tap drivers in parallel below the H-tree (doc/plan.rst, section Clock structure). The lane clock roots
  carry no delay cells (runs/route10_lane_roots.rst).
- Port hold is repaired in the flow to a 0.10 ns margin, shift view included, and the lane reset crossings carry no
  hold cells (runs/route12_port_hold.rst).
- The outline is fixed at 3,258.40 x 2,046.40 um from the RTL freeze (doc/plan.rst, section Floorplan), and
  utilization is measured against it.
- The functional weaknesses of the frozen RTL (doc/design_review.rst, S7 and S8) are fixed and tested, and the
  findings of the release 1.0 reading (S9 to S11) are fixed at their causes.
- The three unit clock gates have stated idle conditions (doc/plan.rst, section Clock gates), and `make gate-check`
  asserts them in the simulator; it fails on mutant 0, which keeps the demodulator's gate open.
- The aligned-sample criterion is checked over 64 random seeds and 8 directed extremes (one lane at 0 words and
  the others at 6, lane clocks at +100 and -100 ppm against each other), two seeds each, by `make align-seeds`;
  16 seeds and the directed cases run in CI.
- The routed netlist that goes to the chip top, leaf clock-gate copies included, is proved equal to the
  synthesized netlist by the sign-off command's equiv check (67 outputs, 11,645 registers' next states, 11,627
  clocks and resets, 529 macro inputs), with scan_en and scan_mode at 0. The scan chains are checked by the shift
  simulation on the same netlist.
- The hand-off views, with the shift and capture SDC and a manifest, are built by `make handoff`
  (doc/integration.rst).
- The compact outline, unbrx_compact, is signed off beside unbrx from the same netlist, with its die at 5,604,228
  um2 against the 5,668,000 um2 cap and every target of the release outline met (run signoff13c and release_1_3).
  Its floorplan check fails on the release outline's utilization window and its trunk script on the release
  rules' coinciding taps, each seen once (runs/compact01_floorplan.rst, runs/compact02_early_clock.rst). The unbrx
  build from the same scripts keeps release 1.2's routed DEF byte for byte. Both sets of hand-off views are built
  by `make handoff`, and doc/integration.rst says how the chip top takes either outline.
- The 100 MHz grade, unbrx_fast, is signed off in the release outline at 10.0 ns with every target of the
  release outline and its own power goal of 60.0 mW met (run signoff14f), from the same RTL, synthesized for its
  period. Every own check runs at the grade's period, and the marker check's limit follows it. The 83.3 MHz
  netlist and both of its routed DEFs are byte for byte release 1.3's, checked in the first build of release 1.4
  and in its release run, which gave SIGNOFF PASS with the release bars for all three configurations.

- Release 1.5: the spare clusters, the revision cells and the decap are in all three builds with the four RTL
  mends, and the release run of commit `6128404` gave SIGNOFF PASS with the release bars for all four
  configurations, with every own script passing (runs/release_1_5.rst). Every release 1.4 target holds in each
  build. The placed and floorplan checks leave the spares out by name and were seen to fail on an unclocked
  register that is not a spare and with decap counted as cells (runs/base15_spares_decap.rst).
- The four faults of the release 1.5 reading (R6.1 to R6.4: a slipped lane moved the block start, ENGINE_STATUS
  read idle between jobs, a copy dropped at its header was detected again, the detection queue was too short at
  P = 2 and 4) are mended at their causes, each with a bench of tests/top that failed on the earlier RTL and
  passes now (runs/mends15_relayout.rst). The locked bench and test cases are unchanged, and the model's cases,
  written again, equal the locked ones.
- The first metal-only ECO, unbrx_eco1, gives saturating overrun counts and METAL_REVISION 1 from 22 spares, with
  no cell added, removed, moved or resized, the base layers, pins, outline, clock tree and grid unchanged, and
  62 nets routed again (runs/eco1_metal_only.rst), and runs unchanged on the release 1.5 base (61 nets rerouted
  by the frozen check's count, runs/release_1_5.rst). Its tests fail on the unpatched RTL and pass on the patched
  copy, and its LEF and SDC views equal unbrx's.

Open:

- The standard cells of unbrx_compact take 49.06 mW at the operating load: the 50.0 mW goal holds, but the plan's
  margin of at least 1.0 mW (doc/plan.rst, section Spare cells and metal-only changes) is missed by 0.06 mW. The
  cells took 48.16 mW in the base run before the mends and their new placement. The compact build's logic takes
  0.30 mW more than unbrx's, in the buffers that placement adds for the slew, load and fanout limits, spread over
  some 5,000 nets with no single cause. Trial pw3 (recovery at 3% of the period) found no power to take, and
  trial pt1 (a lower area price for speed in placement) left those buffers in place (runs/release_1_5.rst,
  runs/mends15_relayout.rst). unbrx keeps 1.15 mW and unbrx_fast 2.09 mW.
- The 100 MHz grade's worst setup path in func and capture is scan_in[10] to the scan input of its chain's first
  flop, +0.061 ns at ss: the port's half-period input budget and a long wire to the buffer beside that flop. The
  path carries data in shift mode only, where it has 22 ns; the worst path between registers has +0.674 ns. Its
  worst port hold is +0.074 ns (reg_addr[12] in shift at ff), 24 ps above the +0.05 ns that a flat chip top needs.
- The spare clusters do not reach every register within the plan's 150 um in any release 1.5 build (`make
  spare-reach` on the release_1_5 builds): in unbrx the FFT memory's three write-mask flops lie up to 488 um away,
  in the strip between that memory and the core's south edge where no cluster fits; in unbrx_compact 45 registers
  up to 357 um (33 read registers of the context memory in its capture region and 12 of the engine's mask); in
  unbrx_fast 4 read registers of the context memory up to 159 um. A metal-only change that needs one of them
  takes a longer wire from a farther cluster.
- When a lane loses its marker word itself, the deskew waits up to 8 words for it before the block goes on
  without it, so the aligned samples pause: a probe of the mended RTL measured 180 to 345 ns from the marker to
  the aligned sample in that case, beyond the 174.4 ns that the alignment target allows after a start. The wait
  is the interface note's (section Lanes) and predates the mends; no bench checks its length.
- A copy muted at its header, or a track refused by admission, keeps its context until the burst's symbol 41, up
  to 32 symbols, so a run of such copies takes contexts from new bursts; the workload has none.
- tests/top/engine_busy_tb.sv reads ENGINE_STATUS every few cycles, as the fault's input does, so it catches a
  one-cycle dip of the busy bit only where a read falls on it; it failed on the earlier RTL at its seed.
- The ECO takes eleven spares a counter, not the seven first planned, because a nor4 driving the wire to the gate
  broke the slew limit. The skipped-block count reaches 65,535 only in the detector's unit bench, and the
  lost-detection count only in the own script `make eco-overrun` (344 blocks), not in the sign-off bench runs.
- Against the RTL itself, the sign-off command's rtl check leaves 32 of 35,627 compare points (bits of the
  detector's multiplier; 31 in unbrx_fast) on 20,000 random cycles, not proved; the project's own equivalence run
  on the routed netlist (eqcheck-final) merges the leaf gate copies after a structural check.
- Four mutants survive the sign-off mutant check (0, 8, 90, 98). Mutant 0 is a power fault that `make gate-check`
  catches, but the sign-off command flattens the netlist for its mutants and cannot run that bench. Mutant 8 makes
  LANE_ABSENT saturate at 223: no run of the locked bench makes a lane absent that often, and the unit bench
  tests/unit/lane_absent_tb.sv, which sign-off does not run, catches it. Mutant 90 is equivalent, and mutant 98 is
  equivalent by reasoning only: the check's proof did not finish (runs/mutants.rst).
- Branch coverage fell from 97.9% to 95.8%: the gated always blocks keep their write conditions, whose else arms
  are reached only while a gate is open without a write, which the design never does outside shift.
- The conditioner's logic grew by 6,062 cells (44,000 um2) in the routed netlist with its arrays, mostly their
  multiplexers, and the read multiplexers follow the slot counter on every cycle. At the operating load they and the conditioner's gates save 10.2 mW
  (doc/plan.rst, section Power), so they stay.
- The standard cells take 48.85 mW at the operating load, 1.15 mW under their goal of 50.0 mW (49.06 mW in the
  compact outline). The margin rests on the workload's lane samples (noise of about 4,300 rms with the tracked
  bursts) and was not measured at other signal levels.
- The workload's 32 new bursts end after their two preamble symbols, so block 6 of the measured symbol holds only
  the tracked bursts. A new burst that went on would be detected again once its search had been refused for lack
  of a context, at a cost of one more search a block, which the block-level model cannot time (tb/README.rst,
  section Workload stream).
- The gates stay at leaf level. A gate placed higher would save at most the 2.6 mW of the mostly closed copies and
  costs insertion on the heaviest taps (doc/plan.rst, section Register group gates).
- The compact outline's port hold in shift at ff is +0.080 ns (unbrx at least +0.107 ns), above the +0.05 ns that a
  flat chip top needs; its setup slack is +0.452 ns (unbrx +0.697 ns).
- The 100 MHz grade's standard cells take 57.91 mW at the operating load, 2.09 mW under 60.0 mW on the one
  workload. Its core_clk skew at ss, 0.691 ns in release 1.4, is 0.639 ns. The define UNBRX_FAST is set and passed to every tool but
  guards no code, since no path called for a fast-only structure.
- SRAM timing and power rest on typical-only views and are estimates. Metal fill is not inserted and density is
  not checked in the block: fill is left to the chip top (doc/integration.rst, section Left to the chip top).

## RTL freeze

The RTL was frozen at commit `272e16a`, declared here and in runs/rtl_freeze.rst. The changes that followed
each name their reason in the commit: `039f216` ends a refused track's copy and frees contexts only while the
detector is idle, after two cases of the frames run failed on the frozen RTL (release 1.0). For release 1.1 the
power recovery added clock gates by register group and on the SRAM ports, each commit naming the power figure it
addresses: `771023b` (conditioner, 12.7 mW of flops), `9d37ff5` (detector queue storage and engine mask, 10.2 mW)
and `e3d9de2` (SRAM port clocks, 35.5 mW of SRAM views). The model, the bench and the test cases did not change,
and every bench run stays bit-exact. The netlist now has 40,680 cells and 11,627 registers after synthesis
(2,985,633 um2 with the SRAM macros' 2,467,020 um2), and 54,447 cells with 710,613 um2 of cell area after
routing, scan and repair (release 1.0: 36,861 and 49,190 cells). Release 1.2 changed no RTL, only the workload
run, the model's lane stream and the workload case (`f4dc416`). Releases 1.3 and 1.4 changed no RTL: the 100 MHz
grade meets 10.0 ns with the frozen RTL synthesized for it (runs/fast01_timing.rst, runs/rtl_freeze.rst). For
release 1.5, `b28b35d` takes CAPABILITY bits 7:4 from four tie cells (review R5.1), so that a metal-only change
can set the revision; the base reads 0. The first metal-only ECO's RTL change is a patch in eco/unbrx_eco1 and
leaves rtl/ as it is. A reading of release 1.5's RTL found four faults at the ports (review R6.1 to R6.4), each
mended at its cause after a bench of tests/top was seen to fail on it: `cf7598f` (a slipped lane moved the block
start), `a5671c4` (ENGINE_STATUS read idle between jobs), `5dfef6e` (a copy dropped at its header was detected
again) and `8fdef6a` (the detection queue was too short at P = 2 and 4). The netlist then has 40,848 cells and
11,677 registers after synthesis (runs/mends15_relayout.rst). Later RTL changes need a reason from a report, a review finding or a failing test, named in
the commit.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, the HYPOTHESES elaboration check, the unit benches, the marker
latency check, the align criterion over 16 seeds and the directed extremes, the unit clock gate check, the
register group gate check, the SRAM access count, the four-state bench, the benches of their own in tests/top
(a slipped lane, the engine's busy bit, a copy dropped at its header, the queue at P = 1, 2 and 4), the sign-off
command's lock, design, bench,
coverage and mutant checks, the flow through placement, the placed-design check, early sign-off on the placed DEF,
the floorplan and scan targets check, the scan shift simulation and equivalence of the placed netlist with the RTL,
then the compact outline through placement with its placed-design check, early sign-off and floorplan check,
then the 100 MHz grade's synthesis at 10.0 ns (its period checked), placement, placed-design check and early
sign-off, then the metal-only ECO's patches applied to a copy of the sources with its model tests, unit benches,
four-state bench and the sign-off command's bench on that copy, and ends with a line counting the passed and
failed checks. The 83.3 MHz netlist's synthesis period is
checked too. CI leaves the clock tree, routing and sign-off of the four configurations to `make signoff`, which
takes about 40 minutes each, the fast grade's own checks at 10.0 ns to `make CONFIG=unbrx_fast own-checks`, and
the ECO's layout and its 344-block overrun run to `make CONFIG=unbrx_eco1 signoff-config`, since CI keeps to about
20 minutes. A run of `.ci/run` with an empty HOME in a fresh clone of commit `afe9f19` passed all 30 checks in
19 minutes 37 seconds alone on the machine (run ci19; 20 minutes 24 seconds at `6bfa987`, run ci18). At `9a4f73f`, beside the unbrx_eco1 release run, they took
19 minutes 11 seconds, 2 minutes 55 seconds of it in the benches of tests/top (run ci17); at `3fe86e7`, before
those benches were added, 29 checks took 14 minutes 0 seconds alone.

| target | does |
|---|---|
| `CONFIG=unbrx_compact`, `CONFIG=unbrx_fast`, `CONFIG=unbrx_eco1` | any target below for the compact outline, built in build/compact, for the 100 MHz grade, built in build/fast, or for the metal-only ECO on unbrx's routed database, built in build/eco1 (default `CONFIG=unbrx`, in build) |
| `make eco-src`, `make eco-tests` | the ECO's patches of eco/unbrx_eco1 applied to a copy of rtl, model, tb and tests in build/eco1/src; its model tests, unit benches, bench, four-state bench and 344-block overrun run |
| `make CONFIG=unbrx_eco1 eco-paths` | setup and hold into and out of the ECO's counters on unbrx and on the ECO |
| `make synth`, `make synth-period` | synthesis into build/flow/synth/unbrx.v, the 83.3 MHz netlist of both outlines (build/fast/flow/synth for unbrx_fast), and the check that it targeted the grade's period |
| `make floorplan`, `make place` | floorplan, grid, early clock and scan, then placement, with ss timing reports in build/flow/reports |
| `make cts` | the clock tree stage, with the clock insertion and skew check on placement parasitics |
| `make final` | routing, the ECO stage, fill and the final database, DEF, netlist and GDS in build/flow/final |
| `make spef`, `make route-report` | extraction at ss, tt and ff, and routed timing at each corner |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, the func, shift and capture SDC and a MANIFEST, for each configuration of `CONFIGS` (all four by default) in build/handoff, build/compact/handoff, build/fast/handoff and build/eco1/handoff; the ECO's LEF is checked against unbrx's |
| `make signoff` | everything above from the committed files, the project's own scripts, then `signoff run` in every mode and corner, for each configuration of `CONFIGS` in turn |
| `make slack-by-unit` | functional setup endpoints under a margin, grouped by unit, on any stage's database (`SLACK_DB`, `SLACK_MARGIN`) |
| `make spare-reach` | each register's distance to its nearest spare cluster on the routed database (`REACH_DB` for another), with those beyond 150 um (a report) |
| `make own-checks` | the project's own scripts on the routed database: clocks, Gray buses, marker latency, the align criterion over 64 seeds and 8 directed cases, the unit and group clock gate checks, the SRAM access count, scan shift, four-state bench, the benches of tests/top, floorplan targets, equivalence |
| `make top-tests` | the benches of tests/top in Verilator at the grade's period, each holding one unbrx (tb/README.rst, section Benches of their own) |
| `make group-gate-check`, `make sram-access` | every register group and macro port gate against its open condition; each macro's reads and writes over the full-load symbol |
| `flow/power_report.py TABLE` | the sign-off power table summed by unit, register group and cell class (a report, not a check) |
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
| tests/ | generated test cases (tests/cases, locked, and tests/cases_extra), unit benches, the top-level benches of tests/top, the scan shift bench, and measurement benches in tests/probe that no check runs |
| constraints/ | the SDC by mode and grade, with the shared mode bodies |
| flow/ | floorplan, grid, clock, scan, routing, ECO, extraction and check scripts; flow/outline/ holds each outline's figures |
| signoff/ | the sign-off configurations of the four configurations, their shared part and the locked limits |
| eco/ | the patches of each metal-only ECO to the RTL, model and bench (eco/unbrx_eco1) |
| runs/ | the run table, sign-off figures and a record of each run that decided something |
| doc/ | the plan, the interface note, the review table and the integration notes |
| tools/ | tool-specific scripts and settings |
