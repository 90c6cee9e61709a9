mends15: four RTL faults mended, every build laid out again
===========================================================

A reading of the RTL of release 1.5 (commit ``046f725``) found four functional faults, each seen at the ports
with legal input (design review, R6.1 to R6.4). Each fault first got a top-level bench of its own in tests/top
that fails on that RTL, and then its mend. The mends change the RTL of every configuration, so all four were laid
out again from the same floorplans, scripts and settings as release 1.5, and unbrx_eco1 was made again by its
script on the new unbrx base. The figures below are from the flow's reports and from the sign-off record runs
mend15u, mend15c, mend15f and mend15e (``signoff run ... --record --only`` with the checks that give the recorded
figures, in a clean checkout of commit ``063aa25``); the release run is in runs/release_1_5.rst.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - bench run
     - on ``046f725``
     - after the mend
   * - R6.1 slipped lane moves the block start
     - ``lane_slip_tb +test=slip``
     - 50 failed checks: LANE_STATUS 0xfd0f (lane 1 skipping) and 0xf70f (lane 3), LANE_ABSENT 0x01010001, 1,025
       of 1,536 captured words wrong on each healthy lane, one buffer word lost
     - pass; lane L reads zero from its early marker to the next block start, LANE_STATUS 0xf20f or 0xf80f
   * - R6.2 busy low between jobs
     - ``engine_busy_tb +test=busy``
     - ENGINE_STATUS read idle 4 to 12 times before the 64th symbol (seeds 1 to 8)
     - pass at seeds 1 to 8
   * - R6.3 dropped copy detected again
     - ``header_drop_tb``
     - DETECT_QUEUED 3 at block 22, a second frame for tag 33
     - pass; one frame, tag 10; ENGINE_SYMBOLS 48 (40 of the kept copy, 8 of the dropped one)
   * - R6.4 queue too short at P = 2 and 4
     - ``queue_depth_tb``, ``queue_depth_p2_tb`` (with and without ``+hold_engine``)
     - P = 4: 376 of 512 detections lost (384 with the engine held); P = 2: 124 of 256 (128)
     - pass; P = 1 passed before and after

The runs failed in the way the faults predict, with two differences that follow from the stimulus. In the
header-drop case the bench's payload is chosen so that the context searched over the dropped copy decides the
header of copy 1 of tag 33 (the model finds that context 0.31 bin off frequency at DRIFT_STEP 1, so payload bits
2 to 9 alone would decide a bad header). In the queue case each burst fades below DETECT_FLOOR after its first
block, so a lost burst is never flagged again and fewer are lost than with steady bursts.

The locked bench, its test cases and the other benches pass unchanged. The model's cases, written again by
model/make_cases.py, equal the locked ones, because no locked case mutes a context.

The mends
---------

- Deskew (R6.1): an 8-bit count of aligned samples places the block start at 256. A marker on every lane in the
  stream starts a block earlier; a marker at any other sample is a slip of that lane alone, and its marker is kept
  for the next block start. 8 flops, about 45 cells. The marker latency over 64 seeds stays at 107.6 ns worst
  against 174.4 ns.
- Engine busy (R6.2): a pending load or scan counts as busy.
- Engine release (R6.3): a release below symbol 41 mutes the context (CTX word 0 bit 30), which keeps its bins
  masked, follows the burst's drift without a datapath run and is freed after symbol 41. ENGINE_TRACKED counts the
  contexts that are not muted.
- Queue (R6.4): 64 P entries. At P = 1 nothing changes.

Synthesis gives 40,848 cells and 11,677 registers for the 83.3 MHz netlist (40,730 and 11,627 before); the
sign-off size check counts 40,839 (40,721). At P = 1 the queue change alone leaves the count at 40,730.

Layout
------

The routed ECO stage of unbrx_compact stopped on the first build::

   eco: routed setup 0.297 ns, hold -23.560 ns before repair
   Error: detail_route.tcl, 73 invalid command name "NULL": a call before this one found nothing

The antenna repair after global routing had put a load cell with an open output (``antload19``, a clkinv_1) on
the net of clock_tap_13, in place of diodes, and the stage takes every input on a tap net as a local tree's driver
with a GCLK or X pin. It now leaves such a cell out of the group, since it drives no register (the hold figure
before repair is the merged SDC's and is the same in every build). The rebuilt compact build resized 185 of 189
clock groups, with a group spread of 0.322 ns before and 0.289 ns after. unbrx and unbrx_fast had such cells on
data nets only and are unchanged by the fix.

The ECO script found the same structure on the new base without change: 22 spares from clusters spare_57,
spare_50, spare_31 and spare_37, 62 nets routed again and "62 nets differ from the base's DEF, 0 of them not as
expected". Its patches apply to the mended sources.

Every routed DEF of a clean checkout equals the one of the working build (sha256 b17a0f5f unbrx, 42c37270
unbrx_compact, 375b2fe1 unbrx_fast, d9ed2028 unbrx_eco1).

Figures
-------

Sign-off figures of the record runs, against release 1.5's first record runs (signoff15u, signoff15c, signoff15f
and signoff15e at ``8a28226``):

.. list-table::
   :header-rows: 1

   * - figure
     - unbrx
     - unbrx_compact
     - unbrx_fast
     - unbrx_eco1
   * - setup slack (ns)
     - 0.794 (0.667)
     - 0.463 (0.841)
     - 0.178 (0.260)
     - 0.793 (0.662)
   * - hold slack (ns)
     - 0.069 (0.074)
     - 0.083 (0.070)
     - 0.071 (0.053)
     - 0.069 (0.074)
   * - cell power (mW, goal 50.0 or 60.0)
     - 49.391 (48.328)
     - 49.184 (48.163)
     - 58.507 (57.275)
     - 49.397 (48.331)
   * - cell area (um2)
     - 731,420 (723,769)
     - 726,005 (717,024)
     - 740,246 (728,634)
     - 731,420 (723,769)
   * - wire length (m)
     - 3.44 (3.45)
     - 3.31 (3.37)
     - 3.49 (3.52)
     - 3.44 (3.45)
   * - workload symbol (cycles)
     - 615,120 (615,120)
     - 615,120 (615,120)
     - 615,296 (615,296)
     - 615,120 (615,120)

The cells' power rose by about 1.1 mW in each build, mostly in the clock tree: in unbrx it takes 12.62 mW
against 11.82 mW, with 151 tap drivers against 146, as the clock tree builder clusters the 50 new registers and
the moved ones afresh. The engine (+0.09 mW) and the deskew (+0.04 mW) add little. The margin to the 50.0 mW goal
is 0.61 mW in unbrx and 0.82 mW in unbrx_compact, against the plan's 1.0 mW (section Spare cells and metal-only
changes, margins). One trial went after it in the logic: the tree's power recovery sized down paths with more than
3% of the period of setup slack instead of 5% (trial pw3, unbrx, ``signoff run --only power``). The cells took
49.41 mW against 49.39 mW, and the logic 10.79 mW against 10.78 mW, so the paths that the wider window reaches hold
no power worth taking, and the setting stayed at 5%. The clock tree's growth was not worked on, so the margin
stays open (README, What is closed and what is open).

The setup slacks moved by up to 0.38 ns (unbrx_compact), as a new placement does; every one is positive at every
corner and mode. The record check holds a later run to 2% of runs/signoff.csv, so the files were recorded again
from these runs.

First release run
-----------------

The first release run, from a clean checkout of commit ``dfe7bbe`` with the three base configurations side by
side, was stopped once its checks had shown three faults. The passed own scripts and checks are not counted here.

- unbrx and unbrx_compact, electrical: ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
  scan_in[0]``. The RTL reads no scan_in, so the port buffering before placement leaves those ports bare, and the
  chain stitching after global placement connects each port to its first flop's SCD. A repair buffer on a long
  net had always stood between them so far; in the new placements the first flop of chain 0 lies near its pin.
  The stitching now puts a buffer beside each chain's first flop, as it does beside the last one for scan_out.
- unbrx_compact, electrical: ``fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew18026/A 0.7702 ns (at
  most 0.75)``, which the flow's own routed report reads as 0.82 ns. The routed ECO stage repairs slew on the
  extracted wires and then legalizes and routes again, and the two new slew buffers ended farther apart than
  repaired. The stage now extracts the routed wires again, repairs slew and capacitance on them with the same 10%
  margin and routes the touched nets again, until a pass touches nothing, twice at most.
- unbrx, routing: ``error rules: openroad exited with -9``, the machine's memory limit, with three sign-off runs
  and a power trial on the machine. The release run was made again with the three base configurations side by
  side and no other sign-off run beside them, and its routing checks passed (runs/release_1_5.rst).

Not run here
------------

The record runs ran the checks that give the recorded figures (bench, size, placement, routing, power, slack,
constrained, exceptions, sdc and goals, and frozen for unbrx_eco1), not the full set. The release run in
runs/release_1_5.rst runs every check. The distance from each register to its nearest spare cluster was not
measured on these record runs' placements; the release run's placements were measured with ``make spare-reach``
(runs/release_1_5.rst).
