run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
r01,scratch,place,-0.545,-3.069,0.524,n/a,n/a,653512,68104,first floorplan and placement; reset synchronizers pulled into the south-west corner
r02,scratch,place,-1.200,-10.030,0.013,n/a,n/a,657348,68629,reset synchronizers fixed where their resets fan out; worst recovery 11.29 to 8.05 ns
r03,rtl,place,0.601,0.000,0.556,n/a,n/a,572393,48406,first placement of the RTL at P=2; core reset synchronizer in the middle of the band
r04,rtl,place,0.009,0.000,0.547,n/a,n/a,582143,50102,trial at placement density 0.35; rejected
r05,rtl,place,-0.386,-0.563,0.557,n/a,n/a,574250,48428,trial with lane regions; core_rst_n to its synchronizer 6.82 ns against 6.0
r06,rtl,place,0.340,0.000,0.555,n/a,n/a,577399,48424,lane regions kept; core reset synchronizer a quarter of the way east
r07,rtl,place,0.231,0.000,0.563,n/a,n/a,572269,48286,newer RTL; SRAM read pins over their load limit on the west banks
r08,rtl,place,0.125,0.000,0.387,n/a,n/a,579132,48271,capture regions beside the read pins; storage array to deskew at 5.33 ns of 6.0
r09,rtl,place,-9.206,-56.469,0.485,n/a,n/a,669588,49980,deskew region; scan swap and stitching hooks in; lane chains timed against core_clk at scan_out
r10,rtl,place,0.760,0.000,0.485,n/a,n/a,669588,49980,scan ports budgeted on their chain's clock
r11,rtl,place,0.806,0.000,0.590,n/a,n/a,668401,50296,newer RTL through the same flow
r12,rtl,place,0.322,0.000,0.491,n/a,n/a,664711,50744,clean rebuild by make; synchronizer flops 20 um apart for the wider scan flops
r13,rtl,place,-0.937,-1.235,0.563,n/a,n/a,670061,50680,trial with capture regions cut to the read pins' span; rejected
r14,rtl,place,-0.224,-0.224,0.515,n/a,n/a,620657,46257,HYPOTHESES = 1; core resized from the measured area; the storage array to deskew bound misses by 0.22 ns
r15,rtl,place,-0.224,-0.224,0.515,n/a,n/a,620657,46257,cells made by the hooks joined to the supplies; the placed check passes
r16,rtl,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,hard 10 um keep-outs round the macros; detailed placement failed on two taps under a keep-out
r17,rtl,place,-1.060,-2.030,0.450,n/a,n/a,n/a,n/a,taps under keep-outs removed; floorplan check clean; storage array bound worse as the lane logic moved
r18,rtl,place,0.477,0.000,0.553,n/a,n/a,619976,46084,deskew head registers in their lane's region; every path met at ss
r19,rtl,place,-0.166,-2.098,0.540,n/a,n/a,613537,46180,engine enable change wakes its clock; synthesis moved the detector's suppressed counter behind a ripple compare
r20,rtl,place,-0.174,-0.178,0.526,n/a,n/a,n/a,n/a,detector queue comparison registered before the decision; core_clk +0.75 ns; storage array bound -0.17 ns
r21,rtl,place,0.685,0.000,0.483,n/a,n/a,621988,46764,deskew head words on plain flops; every path met at ss
cts01,rtl,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,r18; tree builder on tap nets and gate outputs: core_clk 5.01 ns insertion and 1.84 ns skew at ss; rejected
cts02,rtl,cts,-0.126,-0.751,0.386,n/a,n/a,642813,47990,r18; local trees by script: 4.20 ns and 0.58 ns at ss; hold cells broke the storage array bound; gate copies not proved
cts03,rtl,cts,0.006,0.000,0.414,n/a,n/a,647694,47911,r19; gate clusters of 12 for clock slew; enable-only repair; gate copies merged and checked; 4.29 ns and 0.57 ns at ss; hold 0.057 at ff
cts04,rtl,cts,0.003,0.000,0.441,n/a,n/a,652547,48993,r21; make cts: core_clk 4.36 ns insertion (3.8) and 0.56 ns skew at ss; lanes within 1.56 and 0.17 ns; hold 0.077 at ff
cts05,rtl,cts,-3.199,n/a,0.388,n/a,n/a,n/a,48699,tap drivers in parallel on the H-tree arms and levels 1 2 5 split: core_clk 3.90 ns and 0.71 ns at ss; scan_out[9] path 3 mm long
cts06,rtl,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,delay cells legalized 139 um from their taps after the balance: latest 3.91 ns against a balance target of 3.67 ns
cts07,rtl,cts,0.002,0.000,0.395,n/a,n/a,656247,48821,delay cells legalized within the balance; scan chains reversed; scan_clk buffered: core_clk 3.80 ns and 0.59 ns
cts08,rtl,cts,0.036,0.000,0.488,n/a,n/a,651300,48930,balance target from the fastest sizes; level 4 split: core_clk 3.73 ns and 0.53 ns at ss (placement parasitics)
route01,rtl,route,-0.095,-0.180,0.451,3,4,656188,49563,first routed run: 4 shorts of met1 rails through SOFT on rows that tap insertion left uncut
route02,rtl,route,-0.299,-2.038,0.304,n/a,0,662673,49305,rows cut; ECO stage after routing: storage array reads carry 2 ns of shift hold buffers
route03,rtl,route,0.284,0.000,0.367,5,0,n/a,48578,shift hold on the storage array reads dropped: routed core_clk 4.14 ns and 0.70 ns; first full sign-off on it
signoff01,rtl,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,first full sign-off on route03: netlist name clash; region overlap; SRAM pin limits; shift hold at the Gray synchronizers; drc and lvs clean
route04,rtl,route,0.443,0.000,0.520,n/a,0,n/a,48627,net names apart from cell names; clock layer range met3-met4: an H-tree arm still 420 um on met1; core_clk 4.01 ns
route05,rtl,route,0.159,0.000,0.505,n/a,0,n/a,49021,upper clock nets held to met3-met4 by name; regions apart: core_clk 4.03 ns and 0.77 ns
route06,rtl,route,0.524,0.000,0.549,n/a,0,653714,48313,trunk rule at single width and level 3 split: core_clk 3.62 ns and 0.714 ns
route07,rtl,route,-0.108,n/a,0.527,n/a,0,n/a,n/a,trial of extra arm inverters on heavy taps: core_clk 3.76 ns and 0.75 ns; rejected
route08,rtl,route,0.442,0.000,0.529,3,0,653898,48388,ECO balance on the extracted wires: core_clk 3.64 ns and 0.61 ns at ss; every clock target met
signoff02,rtl,signoff,0.626,0.000,0.053,n/a,0,653898,48388,make signoff from a clean checkout of aa916e0 (route08 layout): crossings unlisted; 4 pins over slew; port register spread in shift 1.97 ns
route09,rtl,route,0.155,0.000,0.529,n/a,0,n/a,n/a,delay cell at each lane root for the port registers in shift: lanes 2.50-2.88 ns and 0.11-0.19 ns; core_clk 3.66 ns and 0.59 ns
signoff03,rtl,signoff,0.272,0.000,0.099,n/a,0,655820,48535,make signoff from a clean checkout of 9183f88: SIGNOFF PASS in func shift and capture at ss tt and ff; every own script passes
route10,rtl,route,0.442,0.000,0.535,n/a,0,653948,48400,lane root delay cells removed and lane registers listed as pin-timed offsets: lanes 1.23-1.69 ns; 153 hold buffers (208)
route11,rtl,route,0.700,0.000,0.025,n/a,0,n/a,n/a,after the RTL fix (36861 cells); slew and capacitance repaired with a 10% margin in the ECO: worst slew 0.505 ns at ss (a scan output net read 0.771 ns over 0.75 without); signoff --only slack clocks sdc electrical pass
signoff04,rtl,signoff,0.700,0.000,0.025,n/a,0,653926,49190,make signoff --record from a clean checkout of 1e91007: SIGNOFF PASS in func shift and capture at ss tt and ff; every own script passes; lock not compared (clone outside the parent folder)
release_1_0,rtl,signoff,0.700,0.000,0.025,n/a,0,653926,49190,make signoff --release and make handoff from a clean checkout of 3c5b9b6: SIGNOFF PASS with the release bars (30 passed; lock and record pass); layout equal to signoff04
route12,rtl,route,0.743,0.000,0.097,n/a,0,n/a,49398,release 1.0 RTL; flow SDC with the core ports shift minimum delays and scan_clk hold falsed into synchronizer inputs; ECO port hold margin 0.10 ns: shift port hold +0.141 ns (+0.025); lane reset crossing without hold cells
route13,rtl,route,0.617,0.000,0.091,n/a,0,n/a,n/a,power recovery RTL (67 RTL gates with 1561 leaf copies) with the route12 flow: slack clocks electrical pass; core_clk 3.693 ns and 0.648 ns at ss; 127 hold cells
signoff11,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff --record from a clean checkout of 00abb3c: SIGNOFF PASS in func shift and capture at ss tt and ff with cell_power_mw 38.74 (50.0) and macro_power_mw 38.50 (72.0); every own script passes
release_1_1,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff --release and make handoff from a clean checkout of 66e304d: SIGNOFF PASS with the release bars (30 passed; lock record and goals pass; cell_power_mw 38.74 and macro_power_mw 38.50); layout equal to signoff11
power12a,rtl,signoff,n/a,n/a,n/a,n/a,n/a,710613,54447,signoff run --only power on the release 1.1 layout with the lanes streaming in the workload (bench of f4dc416): power_mw 87.42 and cell_power_mw 48.84 (50.0) and macro_power_mw 38.59 (72.0)
power12b,rtl,signoff,n/a,n/a,n/a,n/a,n/a,653926,49190,signoff run --only power on the release 1.0 layout (a build of 3c5b9b6 with its DEF) with the same bench: power_mw 147.19 and cell_power_mw 75.68 and macro_power_mw 71.51
signoff12,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff --record from a clean checkout of f4dc416: SIGNOFF PASS in func shift and capture at ss tt and ff with the lanes streaming in the workload; cell_power_mw 48.84 (50.0) and macro_power_mw 38.59 (72.0); layout equal to release_1_1; every own script passes
release_1_2,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff --release and make handoff from a clean checkout of e4ef159: SIGNOFF PASS with the release bars (30 passed; lock record and goals pass; cell_power_mw 48.84 and macro_power_mw 38.59 with the lanes streaming); layout equal to signoff12 and release_1_1
compact01,rtl,place,-1.006,-1.006,0.508,n/a,n/a,666786,51849,first compact floorplan and placement (2993.20 x 1872.32 um; 54.2% at the floorplan and 57.9% placed); the first try stopped in global placement on CTX's capture region under the soft channel's blockage; the one failing path is a deskew read on placement estimates
compact02,rtl,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a,early clock on the compact floorplan: 32 taps at least 185 um apart and latest tap input 2.223 ns at ss (release 2.292); with the release rules the trunk script fails on two tap pairs 5.4 um apart
compact03a,rtl,route,0.196,0.000,0.071,24,0,707880,54209,first routed compact build: signoff run --only slack electrical clocks passes; core_clk skew 0.848 ns at ss over 0.7 (route-clocks fails) after the ECO pushed tap 0's delay cell 131.6 um
compact03b,rtl,route,0.196,0.000,0.071,24,0,707880,54209,ECO returns clock cells moved over 25 um: core_clk 3.519 ns and skew 0.641 ns at ss (timing from compact04); unbrx's routed DEF unchanged
compact04,rtl,signoff,0.196,0.000,0.071,n/a,0,707880,54209,make CONFIG=unbrx_compact signoff-config on the working tree of a982168: every own script passes; 29 checks pass and record fails (no unbrx_compact row yet); cell_power_mw 48.761 (50.0) and macro_power_mw 38.589 (72.0); die 5604228 um2 (5668000)
signoff13c,rtl,signoff,0.196,0.000,0.071,n/a,0,707880,54209,make signoff CONFIGS=unbrx_compact SIGNOFF_ARGS=--record from a clean checkout of 1c34747: SIGNOFF PASS (29 passed; record written); every own script passes; die 5604228 um2 (5668000); cell_power_mw 48.761 (50.0) and macro_power_mw 38.589 (72.0); layout equal to compact04
signoff13u,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff CONFIGS=unbrx from a clean checkout of 1c34747 beside signoff13c: SIGNOFF PASS (30 passed; record within 2% of signoff12); every own script passes; routed DEF byte for byte release 1.2's
release_1_3u,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff --release and make handoff from a clean checkout of 539e6fa (configuration unbrx): SIGNOFF PASS with the release bars (30 passed; lock record and goals pass); every own script passes; routed DEF byte for byte release 1.2's; views equal to release 1.2's but the GDS date fields
release_1_3c,rtl,signoff,0.196,0.000,0.071,n/a,0,707880,54209,the same run (configuration unbrx_compact): SIGNOFF PASS with the release bars (30 passed; lock record and goals pass); every own script passes; die 5604228 um2 (5668000); cell_power_mw 48.761 and macro_power_mw 38.589; routed DEF equal to signoff13c
fast00,rtl,signoff,-1.645,-375.219,n/a,n/a,n/a,710613,54447,release 1.3's routed unbrx timed at 10.0 ns with its ss SPEF by make slack-by-unit: 685 setup endpoints fail (conditioner 323; engine datapaths 104 and control 83; detector 125; register port 18; demodulator 24; sample buffer 8)
fast01p,fast,place,0.168,0.000,0.448,n/a,n/a,670499,53769,make CONFIG=unbrx_fast place: synthesis at 10.0 ns (42348 cells against 40689); ideal clocks; 8 endpoints under 0.75 ns and none failing
fast01c,fast,cts,0.582,0.000,0.082,n/a,n/a,715095,57218,make CONFIG=unbrx_fast cts: setup at ss and hold at ff on placement parasitics behind the tree and its repair; no RTL change called for
fast02r,fast,route,0.407,0.000,0.123,8,0,718007,57577,make CONFIG=unbrx_fast final route-report (flow's timer): 8 gcell edges over the adjusted capacity with free tracks; router and antenna clean; core_clk skew 0.691 ns at ss
fast02s,fast,signoff,0.558,0.000,0.090,n/a,0,718007,57577,signoff run on the first build: 29 checks pass and record fails (no unbrx_fast row yet); cell_power_mw 56.984 (60.0) and macro_power_mw 39.076 (72.0)
signoff14f,fast,signoff,0.558,0.000,0.090,n/a,0,718007,57577,make CONFIG=unbrx_fast signoff-config SIGNOFF_ARGS=--record from a clean checkout of cbe3138: SIGNOFF PASS (29 passed; record written); every own script passes at 10.0 ns; routed DEF equal to fast02s
first14u,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,first build of release 1.4 (working tree of 54ff458 to cbe3138; configuration unbrx): routed DEF and 83.3 MHz netlist byte for byte release 1.3's; signoff run SIGNOFF PASS (30 passed; record within 2%); views equal to release 1.3's but the GDS date fields
first14c,rtl,signoff,0.196,0.000,0.071,n/a,0,707880,54209,first build of release 1.4 (configuration unbrx_compact): routed DEF byte for byte release 1.3's; signoff run SIGNOFF PASS (30 passed; record within 2%)
ci14,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of d087f38: 25 of 25 checks passed in 803 s (the fast grade's synthesis period; placement; placed check and early sign-off added)
release_1_4u,rtl,signoff,0.617,0.000,0.091,n/a,0,710613,54447,make signoff --release and make handoff from a clean checkout of d087f38 (configuration unbrx): SIGNOFF PASS with the release bars (30 passed; lock record and goals pass); every own script passes; routed DEF byte for byte release 1.3's; views equal to release 1.3's but the GDS date fields
release_1_4c,rtl,signoff,0.196,0.000,0.071,n/a,0,707880,54209,the same run (configuration unbrx_compact): SIGNOFF PASS with the release bars (30 passed); every own script passes; routed DEF byte for byte release 1.3's
release_1_4f,fast,signoff,0.558,0.000,0.090,n/a,0,718007,57577,the same run (configuration unbrx_fast): SIGNOFF PASS with the release bars (30 passed; record within 2% of signoff14f); every own script passes at 10.0 ns; cell_power_mw 56.984 (60.0); routed DEF equal to signoff14f
signoff15a_u,rtl,signoff,0.496,0.000,0.079,n/a,0,732494,56346,first build of the release 1.5 base (spares; revision cells; decap) in a clean checkout of 8f9be3b (configuration unbrx): SIGNOFF PASS (29 passed); every own script passes; cell_power_mw 49.136 is 0.86 mW under 50.0 where the release asks 1.0; core_clk skew 0.690 at ss
signoff15a_c,rtl,signoff,1.135,0.000,0.060,n/a,0,724584,55923,the same (configuration unbrx_compact): SIGNOFF PASS (29 passed); every own script passes; cell_power_mw 48.442
signoff15a_f,fast,signoff,0.186,0.000,0.081,n/a,0,734127,58716,the same (configuration unbrx_fast): SIGNOFF PASS (29 passed); every own script passes; cell_power_mw 57.621
pw,rtl,signoff,n/a,n/a,n/a,n/a,n/a,725877,56359,trial: power recovery after the tree at 5% of the period of setup slack (unbrx); signoff run --only power: cell_power_mw 48.748 against 49.136; routed flow setup +0.269 ns at ss
eco1_dev,rtl,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,metal-only ECO trials on early bases: routed in place the router moved 1 to 5 other nets; a nor4 driving the gate wire reached 3.8 ns of slew at ss; revision bit HI pins unreachable on two bases; fixed by routing in a session that holds every other net; a buffered nor2 per half; met1 blocked over the HI pins in the base
signoff15u,rtl,signoff,0.667,0.000,0.074,n/a,0,723769,56272,release 1.5 base in a clean checkout of 8a28226 (configuration unbrx): SIGNOFF PASS (29 passed); every own script passes; cell_power_mw 48.328 (50.0); core_clk skew 0.540 at ss; runs/signoff.csv recorded from this run
signoff15c,rtl,signoff,0.841,0.000,0.070,n/a,0,717024,56798,the same (configuration unbrx_compact): SIGNOFF PASS (29 passed); every own script passes; cell_power_mw 48.163; core_clk skew 0.560 at ss
signoff15f,fast,signoff,0.260,0.000,0.053,n/a,0,728634,58504,the same (configuration unbrx_fast): 28 passed; the routing check ended at the machine's memory limit (exit -9 with four runs side by side) and passed alone (--only routing); every own script passes at 10.0 ns; cell_power_mw 57.275 (60.0)
ci15,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of 8a28226: 29 of 29 checks passed in 1195 s with four sign-off runs beside it (the ECO's model tests; unit benches; four-state bench and sign-off bench added)
signoff15e,eco,signoff,0.662,0.000,0.074,n/a,0,723769,56272,metal-only ECO unbrx_eco1 in a clean checkout of 8a28226 (unbrx's base built first): SIGNOFF PASS (30 passed; frozen 7 of 7: cells added removed moved resized 0; nets rerouted 62); every own script passes (14 with the ECO's model tests; unit benches and 344-block overrun run); cell_power_mw 48.331
ci15b,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of 3fe86e7: 29 of 29 checks passed in 840 s
mend15u,rtl,signoff,0.794,0.000,0.069,n/a,n/a,731420,n/a,four RTL faults mended (R6.1 to R6.4); record run in a clean checkout of 063aa25 (configuration unbrx) with --only bench size placement routing power slack constrained exceptions sdc goals: all passed; cell_power_mw 49.391 (50.0); runs/signoff.csv recorded from these runs
mend15c,rtl,signoff,0.463,0.000,0.083,n/a,n/a,726005,n/a,the same (configuration unbrx_compact) after the routed ECO stage was made to leave antenna load cells out of the clock groups: all passed; cell_power_mw 49.184
mend15f,fast,signoff,0.178,0.000,0.071,n/a,n/a,740246,n/a,the same (configuration unbrx_fast): all passed; cell_power_mw 58.507 (60.0)
mend15e,eco,signoff,0.793,0.000,0.069,n/a,n/a,731420,n/a,the same (configuration unbrx_eco1 on the new base; 62 nets rerouted; frozen 7 of 7) in two partial runs; cell_power_mw 49.397
ci16,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of 063aa25: 30 of 30 checks passed in 1533 s with the four record runs beside it (top-tests 219 s added)
pw3,rtl,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: power recovery after the tree at 3% of the period of setup slack instead of 5% (unbrx at dfe7bbe); signoff run --only power: cell_power_mw 49.407 against 49.391; logic 10.79 against 10.78 mW; not kept
pt1,rtl,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: a lower area price for speed in placement (unbrx at 6128404); placement's buffers 10654 against 10508 in unbrx and timing-driven area +12.54% against +12.50%: the buffers serve the slew and load limits; power not measured; not kept
release15u,rtl,signoff,0.697,0.000,0.107,n/a,0,730557,56688,release run release_1_5 in a clean checkout of 6128404 (configuration unbrx): SIGNOFF PASS with --release (30 passed); every own script passes; cell_power_mw 48.847
release15c,rtl,signoff,0.452,0.000,0.080,n/a,0,725705,56203,release run release_1_5 (configuration unbrx_compact): SIGNOFF PASS with --release (30 passed); every own script passes; cell_power_mw 49.056 (0.94 mW under the goal; the plan's 1.0 mW margin missed by 0.06 mW)
release15f,fast,signoff,0.061,0.000,0.074,n/a,0,742423,61422,release run release_1_5 (configuration unbrx_fast): SIGNOFF PASS with --release (30 passed); every own script passes at 10.0 ns; worst setup on scan_in[10] to its chain's first flop; cell_power_mw 57.907
release15e,eco,signoff,0.694,0.000,0.107,n/a,0,730557,56688,release run release_1_5 (configuration unbrx_eco1 on the release base): SIGNOFF PASS with --release (31 passed; frozen 7 of 7; cells added removed moved resized 0; nets rerouted 61); every own script passes in a second run after pytest was installed; cell_power_mw 48.852
ci17,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of 9a4f73f: 30 of 30 checks passed in 1151 s with the unbrx_eco1 release run beside it (top-tests 175 s; unit-tests with lane_absent_tb 3 s)
ci18,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of 6bfa987: 30 of 30 checks passed in 1224 s alone on the machine
ci19,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of afe9f19: 30 of 30 checks passed in 1177 s alone on the machine
lat1,n/a,probe,n/a,n/a,n/a,n/a,n/a,n/a,n/a,conditioner word latency on the RTL of 8fdef6a at 12.0 ns (tests/probe/conditioner_latency.sh 480 32): 16152 words from 480 seeds with lane skew spreads 0 to 6 words and lane clocks within +-100 ppm; 107.19 to 135.18 core cycles from the last lane's edge taking the block's last sample; every word inside its register port bracket (runs/conditioner_latency.rst)
lat1f,n/a,probe,n/a,n/a,n/a,n/a,n/a,n/a,n/a,the same at 10.0 ns (DESIGN_FILE=design_fast.json): 15840 words from 480 seeds; 107.82 to 135.81 core cycles; every word inside its register port bracket
ci20,n/a,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME in a fresh clone of e48de6c: 30 of 30 checks passed in 1369 s
