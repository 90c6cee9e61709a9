Design review
=============

The findings R1 to R12 come from a review of the plan against the requirements before design work. Each was
worked through as a concrete case, and the plan now carries its fix. A second reading of the plan found six more
cases (S1 to S6), entered the same way. A reading of the signed-off build found two functional weaknesses (S7 and
S8), each first shown failing on the frozen RTL and then fixed after the freeze. A reading of release 1.0 found
three more (S9 to S11), one in the documents and two in the flow. A reading of release 1.1 found that its power
figure left out the lanes (S12), which the workload run now streams. The plan's compact derivative was reviewed
against the requirements, the plan and the released layout's scripts and figures (C1 to C4), and a reading of
release 1.2 found one fault in the README (R3.1). The plan's 100 MHz speed grade was reviewed against the
requirements, the locked limits and the released project (F1 to F3), and a reading of release 1.3 found one gap
in the run records (R4.1). The plan's spare cells and first metal-only ECO were reviewed against the requirements,
the plan, the released project and the sign-off command's documentation (E1 to E5), and a reading of release 1.4
found three more items (R5.1 to R5.3). A reading of the RTL of release 1.5 found four functional faults, each seen
at the ports with legal input (R6.1 to R6.4); two of them were faults of the plan too.

Bench runs are named by their plusargs (``test=align`` and so on, see tb/README.rst). Runs of the flow and of
sign-off are named by their make target or sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The first clock structure (buffers, an H-tree to 8 taps, three-level local trees of about 1,000 flops,
       gates at the taps) comes to about 6.7 ns of core_clk insertion at ss with the 5% derate, against 3.8 ns.
     - high
     - Inverter trunk of three clkinv_16, a five-level clkinv_16 H-tree to 32 taps, one clkbuf_16 per tap, clock
       gates or buffers at leaf level for about 16 flops, NAND-NAND scan clock multiplexer: 3.63 ns. Built as an
       early clock after the floorplan and timed at ss before placement is judged.
     - early-clock insertion report at ss on the first floorplan; ``make route-clocks`` on the routed database:
       3.64 ns at ss, 2.04 ns at tt, 1.39 ns at ff (route08 and the clean-checkout sign-off build)
   * - R2
     - The skew budget gave 0.7 ns to nominal mismatch alone, but launch and capture below the shared trunk differ
       by 5% each way, 0.22 ns more on 2.25 ns, so skew reaches about 0.9 ns.
     - high
     - OCV takes 0.22 ns first; 0.10 ns between taps, 0.23 ns within tap trees and 0.15 ns between gated and free
       leaves.
     - ``make route-clocks`` on the routed database, with derates: 0.61 ns at ss, 0.36 ns at tt, 0.25 ns at ff
   * - R3
     - Tracked and queued bursts stay above the threshold and are flagged in every block: 128 extra searches a
       symbol at full load, 126% of the symbol at P = 2.
     - high
     - 512-bit occupied-bin mask in the engine over the current bins of all contexts and the job in progress,
       and a pending mask in the detector over its queue; the detector drops masked bins and counts them.
     - ``test=workload``: 64 tracked bursts, only the 32 new ones (32 x P at P = 1) queued, suppressed count equal to the model's
   * - R4
     - A lane reset or a stalled lane stopped all four lanes, so the others overflowed and the buffer lost its time
       base.
     - high
     - An absent lane is zero-filled while the others keep their rate; it rejoins alone at its first marker; an
       overflow realigns only that lane.
     - ``test=lane_reset``
   * - R5
     - At the legal 6-word skew, lane phase and synchronizer quantization make the core see 7 or 8 words, and a
       6-word limit never aligns.
     - high
     - Markers up to 8 words apart are accepted; the 16-entry buffer then holds about 14.
     - ``test=skew6`` and ``test=align`` on several seeds
   * - R6
     - 16-bit I and Q leave no room for the power byte, and 12-bit data without scaling overflows over 512 points.
     - medium
     - 12-bit I and Q in bytes 0 to 2, halving at five stages with saturation, power code in byte 3; the model
       scales alike.
     - ``test=detector`` with a full-scale tone on both antennas, bit-exact
   * - R7
     - After a core reset a window could reach words never written, and a job admitted just before its oldest word
       is overwritten mixes data 30 ms apart.
     - medium
     - Windows start at the flagged block and are held until written (S2); admission needs slack of
       ceil(job cycles / 813.8) + 1 words; others are dropped and counted.
     - ``test=admission``; four-state simulation with no unknown control output after reset
   * - R8
     - Shifting a 0 through a reset synchronizer's flop resets its domain in mid-shift.
     - medium
     - In scan mode every domain's reset comes from the core_rst_n pin and the lane reset pins are masked; the
       synchronizer flops stay on their chains.
     - scan shift simulation through every chain with 0 and 1 through every reset_sync flop
   * - R9
     - A lane reset's copy asserted asynchronously in the running core domain can leave the alignment state
       illegal.
     - medium
     - A reset that covers part of a running domain is synchronized and clears synchronously.
     - ``test=lane_reset`` with random phases; sign-off crossings check
   * - R10
     - SOFT turned R90 cannot reach the grid: its met4 stripes would run parallel to the met5 straps.
     - medium
     - SOFT is MX at the band's east end under CTX; every macro is R0 or MX.
     - grid check on the placed database (the flow fails on an unconnected supply); floorplan check script
   * - R11
     - The unit estimates added to 39,600 cells at P = 2, so the sizing rule would have picked P = 1 against a
       floorplan for 37,000.
     - medium
     - Estimates corrected to about 37,900 at P = 2; the first synthesis counts cells per unit, sets P and resizes
       the core.
     - first-synthesis cell count per unit at P = 1, 2 and 4 (runs/)
   * - R12
     - P = 3 cannot divide the eight hypotheses into full passes.
     - low
     - P is 1, 2 or 4, checked at elaboration.
     - elaboration with HYPOTHESES = 3 stops (make target in the Makefile)
   * - S1
     - A burst midway between two bins flags both in one scan, so it is searched twice and sent twice; bursts two
       bins apart shared a mask bit that the first to end cleared; a dropped job left its bins masked.
     - high
     - Only a local maximum is flagged; masks are rebuilt from the live contexts and the queue, never cleared bit
       by bit; the engine checks the mask again when it takes a queue entry.
     - ``test=workload`` (suppressed count), ``test=frames``; the detector unit bench (equal neighbouring peaks,
       tones beside queued bins) and the engine unit bench (a monitor that the mask covers every valid context)
   * - S2
     - With the written-words count saturated, a search window could start with the burst and run past the newest
       word, or hold three quarters of older data.
     - high
     - Each job carries an absolute start sample, the flagged block's first sample; a search waits until its last
       word is written, and tracking goes on from the symbol after the preamble.
     - ``test=admission``, ``test=frames``
   * - S3
     - An 8-bit power sum saturates at 255, so with 64 strong tracked bursts the threshold exceeds every bin and
       new bursts go undetected.
     - high
     - Antenna 0's power is kept as an 8-bit float (5-bit exponent, 3-bit mantissa) and the sum, mean and
       comparison are made at full width.
     - ``test=detector`` (power codes bit-exact); the model test of 64 tracked bursts and one strong new burst at
       K = 8
   * - S4
     - A lane that returns later than the others can never align, because the others' matching markers have
       already left their buffers.
     - high
     - While a lane returns, the present lanes stop at their next marker for at most 8 words; the backlog drains
       at the conditioner's rate.
     - ``test=lane_reset`` (lane returning 6 words late)
   * - S5
     - Nothing tied a frame's three copies, or an unsent frame, to its soft-bit storage.
     - high
     - The burst header carries the copy index and a 6-bit tag; the tag selects one of 64 SOFT slots, freed only
       when the frame's last beat is accepted; repeated copies and copies to a busy slot are dropped and counted;
       a timeout sends incomplete frames.
     - ``test=frames``
   * - S6
     - Capture with scan_mode low resets the loaded pattern through the synchronizers, and capture with scan_clk
       clocks all domains together so lane-to-core paths fail hold.
     - medium
     - scan_clk is selected only with scan_mode and scan_en high; capture pulses one functional clock at a time
       with scan_mode high, so resets stay on the pin.
     - scan shift simulation; the capture mode (constraints/unbrx_capture.sdc) timed at placement and in every
       sign-off run
   * - S7
     - A tracking job refused by window admission during its payload freed its context but never ended its copy at
       the demodulator, so the frame's SOFT slot stayed held and the frame was never sent.
     - high
     - The engine hands a refused track to the demodulator as an aborted symbol, which ends a copy in its payload
       as symbol 41 does, without writing soft bits (UNBRX interface note, section Bursts and frames; UNBRX plan,
       sections Engine and Demodulator).
     - ``test=frames``, refused copy case (failed on the frozen RTL: the frame did not leave within 20,000
       cycles); model test of a track refused in its payload; the engine and demodulator unit benches
   * - S8
     - A burst whose last track ended before the detector analysed that block was queued again and cost a failed
       search of 8,192 cycles; many tracks ending in one symbol could break the 833,000-cycle budget at 64 tracked
       bursts.
     - high
     - The engine frees a context only while the detector holds no block, so the block's analysis still sees the
       burst's bins masked (UNBRX plan, sections Engine and Unit boundaries).
     - ``test=frames``, last track case (failed on the frozen RTL: the burst was queued again from its block 83
       and searched); model test of a burst not queued again after its last track; the detector and engine unit
       benches
   * - S9
     - The plan, README and integration notes gave 71 mW as the SRAMs' power, but only 35.4 mW of it came from the
       macros' views on the workload. The other 36 mW is the 4 mW a macro that the sign-off configuration adds to
       each of the nine for the IR drop assumption.
     - low
     - The documents give both parts. The port clock gates of release 1.1 take the views' part to about 2.5 mW
       over the full-load symbol (UNBRX plan, sections Power and Chip selects and port clocks).
     - sign-off power, macro_power_mw and the instance table summed by flow/power_report.py
   * - S10
     - The worst hold slack of release 1.0 was +0.025 ns, on reg_wdata[21] in shift at ff. The flow timed the core
       ports against core_clk only, while sign-off times them in shift against scan_clk's mean arrival, about
       0.1 ns earlier. A chip top that times the block flat reads a few picoseconds less.
     - medium
     - The flow SDC carries the core ports' shift minimum delays, and the ECO stage repairs port paths to a
       0.10 ns hold margin, without moving a budget (runs/route12_port_hold.rst).
     - sign-off slack: every port's hold slack at least +0.05 ns in every mode at ff
   * - S11
     - The worst func setup path at ss, the lane 2 reset crossing into u_lane_rx2.u_lane_reset_copy, carried two
       hold cells (1.71 ns of its 6.0 ns bound), although no sign-off mode times hold on it.
     - medium
     - The flow SDC, which leaves scan_en free, falses scan_clk hold into the synchronizer inputs as the shift SDC
       does, so repair no longer pads these paths (runs/route12_port_hold.rst).
     - routed netlist without hold cells on the eight lane crossings; sign-off slack in every mode and corner
   * - S12
     - Release 1.1 measured power over the full-load symbol with the lane clocks stopped, because the workload run
       loaded the whole 30 ms through BUFFER_APPEND. The lane trees, lane receivers, deskew and conditioner were
       idle in the window, so the 77.2 mW was the power of a block with idle inputs, and the conditioner arrays'
       saving was measured only while the conditioner was idle.
     - high
     - The workload run streams the four lanes through the measured symbol and checks the words that the
       conditioner appends (tb/README.rst, section Workload stream). At the operating load the block takes
       87.4 mW, 48.8 mW in the standard cells against the 50.0 mW goal, and the arrays save 10.2 mW, as with the
       lanes stopped (UNBRX plan, section Power; runs/power_operating_load.rst).
     - ``test=workload`` (754 appended words bit-exact, block 6 analysed); sign-off power and goals on the release
       1.1 and 1.0 layouts (power12a, power12b) and in signoff12
   * - C1
     - In a compact core of about 5.50 mm2 the cells at synthesis, the taps and the macros start at about 54.5%
       and route at about 59%. No outline under the area cap can start at 46%, and the floorplan check's window of
       45 to 52% fails every compact build.
     - high
     - 54.2% is stated as the compact outline's starting utilization, forced by the area cap. The window is set in
       each configuration's outline file: 45 to 52% for unbrx, 53 to 61% for unbrx_compact (UNBRX plan, section
       Compact outline).
     - ``make CONFIG=unbrx_compact floorplan-check``: 57.9% after placement, passing on its window and failing on
       the release window; 58.6% routed in ``floorplan-check-final`` (runs/compact01_floorplan.rst)
   * - C2
     - A die 2,992.52 um wide gives 6,461 sites after the core's corner snaps to 10.12 um, so FFT stands 29.44 um
       from the east core edge and the 30 um rule fails.
     - medium
     - Die 2,993.20 x 1,872.32 um: 6,463 sites and 680 rows, FFT 30.36 um from the east core edge, a band of
       949.66 um and 487.36 um of east edge below SOFT, derived from the snapped core in the plan.
     - floorplan check of the first compact floorplan (keep-outs pass); the derivation in the UNBRX plan, section
       Compact outline
   * - C3
     - With the release rules, SOFT's 15 um clearance moves a level 2 node and folds its north level 3 arm to
       0 um, so two pairs of taps coincide: 30 distinct taps, eight crowded below SOFT.
     - medium
     - The compact outline places that quadrant's two level 3 arm ends itself, which puts its eight taps on a
       grid of four columns and two rows below SOFT; the trunk script fails when two taps stand within 50 um.
     - early clock report at ss on the first compact floorplan, 32 taps at least 185 um apart; the trunk script
       seen to fail on the compact outline with the release rules, two tap pairs 5.4 um apart
       (runs/compact02_early_clock.rst)
   * - C4
     - The root-to-tap wire falls only about 9%, and most of each clkinv_16 stage is intrinsic, so the insertion
       falls by about 0.06 ns, not 0.2 ns: about 3.63 ns against 3.8 ns.
     - medium
     - The plan expects about 3.62 ns: the first compact floorplan's latest tap input is 0.069 ns earlier at ss
       than the release outline's (2.223 against 2.292 ns).
     - early clock at ss on the first compact floorplan; ``make CONFIG=unbrx_compact route-clocks`` at ss, tt and ff
       (runs/compact03_clock_and_route.rst)
   * - R3.1
     - The README's picture caption put six sample-buffer banks and the FFT memory in the south row. The south row
       holds SB0 to SB2 and FFT, and the north row SB3 to SB5 and CTX.
     - low
     - Caption corrected.
     - README, compared with the macro table in the UNBRX plan, section Macros
   * - F1
     - Shared RTL changes for the 100 MHz grade spend the released builds' power: carry-save loops would add about
       1.9 mW at 83.3 MHz, over the 50.0 mW goal of unbrx (48.84 mW) and unbrx_compact (48.76 mW), and any
       hand-written adder changes both released netlists.
     - high
     - Structures that only the fast grade needs sit behind the define UNBRX_FAST, which only design_fast.json sets;
       each change is priced from the register-group power report first. None was needed: synthesized at 10.0 ns,
       the released RTL meets 10.0 ns, so the three grades share the RTL and the 83.3 MHz netlist did not change.
     - the timing of the released layout at 10.0 ns and of the grade's own netlist at placement, tree and routing
       (runs/fast01_timing.rst); unbrx's and unbrx_compact's routed DEFs byte for byte release 1.3's in the first
       build and the release run; the power of all three builds in the release run (runs/release_1_4.rst)
   * - F2
     - The own checks were fixed at 83.3 MHz: the bench script, the lane unit bench and the checks' make include
       used 12.0 ns, so the marker latency was held to 174.5 ns, and the align, four-state and gate checks never
       ran at 100 MHz.
     - medium
     - The bench script takes the runs, the period and the defines from the grade's design file, and the unit and
       marker runs take the period and defines from the configuration. The marker limit is 3 lane plus 5 core
       cycles of the grade: 164.4 ns at 10.0 ns.
     - every own check of unbrx_fast at 10.0 ns; the marker check fails on a copy of the RTL eight core cycles
       slower (worst 169.7 ns against 164.4 ns), which passes a 174.4 ns limit (runs/fast_own_checks.rst)
   * - F3
     - The configuration and SDCs were fixed at 12.0 ns: the shared sign-off file set the design file and modes,
       which an including file cannot override, and synthesis, the tree's repair and the ECO read a flow SDC at
       12.0 ns.
     - medium
     - The design file and modes are set in each configuration's file. The SDC bodies take core_clk's period from
       a variable that each grade's SDC sets (constraints/unbrx_*.sdc at 12.0 ns, constraints/unbrx_fast_*.sdc at
       10.0 ns), and the 100 MHz grade is synthesized and laid out in build/fast.
     - the sdc and slack checks of unbrx_fast at 10.0 ns in the release run; ``make synth-period`` for each grade
       (core_clk 10.00 ns in build/fast/flow/reports/synth_clocks.txt, 12.00 ns in build/flow), seen to fail when
       the grade's period is wrong
   * - R4.1
     - The compact build's worst setup path (u_sample_buffer.sample_count[9] to
       u_demodulator.u_slots.waiting[63], +0.196 ns against +0.617 ns in unbrx) is named in the run records but
       not explained.
     - low
     - The release record gives, for each configuration, the worst path of each mode at ss and ff and what limits
       it.
     - runs/release_1_4.rst, section Worst paths per mode
   * - E1
     - The ECO's [frozen] table as first written fails every ECO run: every layer under layers must be unchanged,
       and the ECO rewires met1 to met4 and their vias. A start on the router's database cannot be read by the
       sign-off session, so the check cannot run.
     - high
     - start is unbrx's routed DEF, the file that sign-off reads; layers are met5 and via4, the grid; keep is
       base_layers, pins, pin_order, outline and clock_tree. The rewired layers are judged by the frozen figures,
       with cells added, removed, moved and resized held to 0 and the rerouted nets listed by name.
     - the frozen check of unbrx_eco1 in its sign-off runs, with its figures in the record (runs/eco1_metal_only.rst,
       runs/release_1_5.rst)
   * - E2
     - Decap breaks the floorplan check in every build: decap_3 to decap_12 are core cells with supply pins, so
       the 2.9 mm2 of row fill that becomes decap reads as cells, over 90% against the 45 to 52% window.
     - high
     - The floorplan check counts decap with fill.
     - floorplan-check-final on each build with decap in the rows, passing; the check seen to fail once with decap
       counted as cells, 95.2% against the compact window of 53 to 61% (runs/base15_spares_decap.rst)
   * - E3
     - The spare flops' tied clock pins read as unclocked registers in the placed check that CI runs, so every
       landing with spares would fail CI. The floorplan check's chain and scan-enable counts see them too.
     - high
     - The own scripts leave spare_* out by name with the reason; the sign-off command needs no entry.
     - the placed check of all three builds in CI, passing with the spares; the check seen to fail once on a real
       register with its clock pin cut and once on a spare flop renamed (runs/base15_spares_decap.rst)
   * - E4
     - A fixed skew margin of 0.03 ns for every build does not close for the fast grade (0.691 ns in release 1.4),
       with the same clock structure and fixed clusters that disturb its local trees.
     - medium
     - Every build is held to the 0.7 ns target; where a build stays within 0.02 ns of it, the record names the
       leaves that set it and what was tried.
     - route-clocks of each build at ss, tt and ff in the release record (runs/release_1_5.rst); unbrx at 0.690 ns
       named with its leaves in runs/base15_spares_decap.rst
   * - E5
     - Naming the spares in [[allow]], [[inserted]] or [[retimed]] fails those checks: tied inputs raise no
       structure finding, a retimed name must be a register of the RTL, and a flop that feeds nothing is no compare
       point.
     - medium
     - The spares are named in no sign-off table.
     - structure, equiv and rtl passing on all three builds with the spares in and no entry for them
       (runs/release_1_5.rst)
   * - R5.1
     - The released builds have no spare cells and no revision field, so no metal-only change is possible.
     - high
     - Spare clusters in every build and CAPABILITY bits 7:4 from four tie cells; the first metal-only ECO,
       unbrx_eco1, uses them.
     - the placed check of each build (spares and revision cells fixed, tie nets unsplit); the sign-off runs of
       unbrx_eco1 (runs/eco1_metal_only.rst)
   * - R5.2
     - The rows are filled with the platform's plain fill cells, a stock setting, with no decap.
     - medium
     - Decap_12 down to decap_3 ahead of fill_2 and fill_1, with fill_1 beside every tie cell.
     - drc, lvs and power in the sign-off runs of all builds with decap in the rows (runs/base15_spares_decap.rst)
   * - R5.3
     - unbrx_fast's core_clk skew at ss is 0.691 ns against 0.7 ns, the smallest margin of any released target.
     - medium
     - See E4.
     - route-clocks of unbrx_fast at ss, tt and ff (runs/base15_spares_decap.rst)
   * - R6.1
     - A lane that loses one word shows its marker one sample early. The deskew took it as the block start and
       judged the three healthy lanes slipped, so they read zero or lost a word, and the block before was 255
       samples long.
     - high
     - The deskew counts the aligned samples since the block start. A block starts at 256, or earlier only where
       every lane in the stream shows its marker; a marker at any other sample is a slip of that lane alone.
     - ``lane_slip_tb +test=slip`` and ``+test=repeat`` (make top-tests), failing on the earlier RTL
   * - R6.2
     - ENGINE_STATUS bit 0 read idle for a cycle between two ready jobs, because busy was the state alone and the
       engine passes through IDLE with a scan pending.
     - medium
     - A pending load or scan counts as busy.
     - ``engine_busy_tb +test=busy`` (make top-tests), failing on the earlier RTL
   * - R6.3
     - The plan freed a context at every release while its burst could stay on the air for up to 32 more symbols.
       The burst's later blocks were flagged again, searched over its payload, and a frame left for a tag that was
       never sent.
     - high
     - A release before the burst's last symbol mutes the context: it stays valid with its bins masked, runs no
       datapath, adds nothing to SOFT and is freed after the burst's last symbol.
     - ``header_drop_tb`` (make top-tests), failing on the earlier RTL; engine unit bench and model tests
   * - R6.4
     - The plan gave the detection queue 64 entries at any P, enough for the 16 detections a block of P = 1 only.
       At P = 4, 128 new detections a symbol lost several hundred to the full queue.
     - high
     - The queue holds 64 P entries, four blocks of detections.
     - ``queue_depth_tb``, ``queue_depth_p2_tb`` and ``queue_depth_p1_tb`` with and without ``+hold_engine``
       (make top-tests), failing at P = 4 and 2 on the earlier RTL
