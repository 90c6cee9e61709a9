compact02: the early clock on the compact floorplan
===================================================

The trunk and H-tree of core_clk, built by flow/clock_trunk.tcl right after the compact floorplan, timed at ss
with the SDC's derates before placement (findings C3 and C4).

Taps with the release rules
---------------------------

With the release outline's rules alone (its file has no placed arm ends), the trunk script stops on the compact
floorplan (run from a copy of the compact outline's file without its two placed arm ends;
runs/compact/early_clock_release_rules.txt)::

    early clock: a level 3 node moved 2 um off a macro to (2611, 935)
    early clock: a level 4 node moved 237 um off a macro to (2611, 935)
    early clock: a level 6 node moved 119 um off a macro to (2426, 935)
    early clock: a level 6 node moved 119 um off a macro to (2797, 935)
    early clock: 2 tap pairs within 50.0 um: clock_tap_25 and clock_tap_28 5.4 um apart; clock_tap_27 and clock_tap_30 5.4 um apart

The script counts a node's level from 1 at the centre, so its level 3 node is the end of a level 2 arm: the east
quadrant's node, which SOFT's 15 um clearance moves 2.5 um south. Its north level 3 arm folds onto it (237 um),
and two taps of that branch then stand 5.4 um from taps of the south branch, which is finding C3. This is the one
run in which the tap spacing rule was seen to fail; the release outline and the compact outline with its own
taps pass it.

Compact taps
------------

The compact outline's file places the two level 3 arm ends of that quadrant at (2,518.57, 699.28) and
(2,704.38, 699.28) um (UNBRX plan, section Compact outline). The floorplan then reports
(runs/compact/early_clock.txt)::

    early clock: the end of level 3 arm 6 placed by the outline at (2518.6, 699.3)
    early clock: the end of level 3 arm 7 placed by the outline at (2704.4, 699.3)
    early clock: 32 taps, no two within 50.0 um
    early clock: latest tap input 2.223 ns, spread 0.025 ns

The eight taps of that quadrant stand at x 2,332.7 to 2,890.2 um and y 580.7 and 817.4 to 820.1 um, below SOFT,
and the tap inputs arrive at 2.198 to 2.223 ns (runs/compact/early_clock_taps.txt). The quadrant's taps are 0.02 ns
later than the others, since their level 3 arms run 329 um (93 um east-west and 236 um north-south) instead of
237 um.

Insertion against the plan
--------------------------

.. list-table:: Latest tap input at ss, early clock (ns)
   :header-rows: 1

   * - outline
     - latest tap input
     - spread
   * - unbrx (release 1.2 build)
     - 2.292
     - 0.051
   * - unbrx_compact
     - 2.223
     - 0.025

The compact tree arrives 0.069 ns earlier, close to the 0.06 ns of finding C4: the trunk's 452 um up to the band
does not shrink, and most of each stage's delay is intrinsic. Release 1.2 reached 3.69 ns at the latest register
at ss, so the compact build was expected at about 3.62 ns against 3.8 ns. The placement was judged only after this
report. The routed figures are in runs/compact03_clock_and_route.rst.
