Own checks: Gray buses, marker latency, scan shift and unit benches
===================================================================

Four targets of the specification are not measured by the sign-off command, so the project checks them with scripts of
its own: the delay and spread of the eight Gray pointer buses per corner, the marker-to-aligned-sample latency,
the scan shift through every chain with both values through the reset synchronizers (design review finding R8),
and the unit testbenches. Each is a make target, and each was seen to fail on a bad input.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - runs
     - input
     - time
   * - ``make gray-check``
     - ``flow/gray_buses.tcl`` in the layout tool at ss, tt and ff
     - ``GRAY_DB`` (routed database), the SPEF of each corner in ``GRAY_SPEF_DIR``
     - 5 s
   * - ``make marker-latency``
     - ``tests/unit/lane_tb.sv`` at seeds 1 to 64 (``MARKER_SEEDS``)
     - RTL
     - 33 s
   * - ``make unit-tests``
     - every bench of ``tests/unit``, the engine bench also with its workload and at HYPOTHESES = 1
     - RTL (``UNIT_SOURCES``)
     - 12 s
   * - ``make scan-sim``
     - ``tests/scan/scan_shift_tb.sv`` on a layout netlist
     - ``SCAN_NETLIST``, ``SCAN_CHAINS`` (placed netlist by default)
     - 75 s

Every run used four threads. Outputs are in ``build/own_checks``.

Gray pointer buses
------------------

The script finds the buses by query. Each ``lane_rx`` has a ``write_gray`` register into the first stage of
``u_write_gray_sync`` and a ``read_gray`` register into the first stage of ``u_read_gray_sync``. For every first
stage it asks the timer which register launches into its D pin. A bit passes only when that register is the
bit of the same index. The delay of a bit is the arrival at the D pin less the clock arrival at the source's CLK
pin, as ``set_max_delay -ignore_clock_latency`` sees it, late with late and early with early. The SDC's derates
are read as they are. The spread of a bus is its latest late arrival less its earliest early one, with each bit
counted from the late clock arrival at its own source, so the launch skew within the bus is included. The
check fails on a delay over 6.0 ns, a spread over 1.5 ns, fewer or more than 8 buses, a bus without all 5 bits,
a bus net without parasitics, a missing SPEF, or any input that cannot be read.

No routed database or extracted SPEF exists yet. The check ran on the tree stage's ``4_cts.odb`` with
``PARASITICS=placement``, which the report states in its heading, so every figure below is a placement
estimate::

    Gray pointer buses at ss, SDC derates, 4_cts.odb, placement parasitics (estimate) (ns)
    bus                      receiver           bits   worst earliest launch_skew  spread delay_max spread_max  result
    u_lane_rx1.write_gray    u_write_gray_sync     5   0.975    0.755       0.005   0.225      6.00       1.50  pass
    gray check: all 8 buses within 6.0 ns and 1.5 ns at ss

.. list-table:: Gray buses on 4_cts.odb, placement estimates (ns)
   :header-rows: 1

   * - corner
     - worst delay
     - widest spread
     - largest launch skew
     - limits
   * - ss
     - 0.975 (lane 1 write)
     - 0.225 (lane 1 write)
     - 0.033
     - 6.0, 1.5
   * - tt
     - 0.509 (lane 0 write)
     - 0.113 (lane 0 write)
     - 0.020
     - 6.0, 1.5
   * - ff
     - 0.343 (lane 0 write)
     - 0.087 (lane 0 write)
     - 0.016
     - 6.0, 1.5

Almost all of the delay is the source flop's clock to Q, because each first stage is placed beside its source.
For lane 0 bit 3 the timer's own path report gave 0.91 ns at ss, and the script 0.912 ns.

The SPEF path was tried with the same estimates written as SPEF (``estimate_parasitics -spef_file``), one file
for all three corners. It gave the same figures. Three bad inputs followed:

- The SPEF with 15 kOhm and 0.2 pF added to the net of lane 2 ``write_gray[1]``. That bit took 4.152 ns at ss
  against 0.885 to 0.944 ns for the others, and the bus failed on its spread at every corner::

      u_lane_rx2.write_gray    u_write_gray_sync     5   4.152    0.772       0.003   3.378      6.00       1.50  FAIL
      gray check: 1 failures among 8 buses at ss

- A copy of the database with ``u_lane_rx3.u_read_gray_sync.stage1[2]`` renamed::

      u_lane_rx3.read_gray     u_read_gray_sync      4   0.755    0.607       0.033   0.181      6.00       1.50  FAIL
        bit 2 has no first stage
        5 source registers and 4 first stages, expected 5

- No SPEF (the default ``build/flow/final``, which is still empty) and, separately, a database that does not
  exist. Each corner stopped before its report with ``gray check: no result at ss`` and the target exited 1.

The delay bound is also a ``set_max_delay`` in the SDC, so the sign-off timing check covers it at the slow and
fast corners. The report adds the typical corner and the spread, which no other check measures.

Marker latency
--------------

The lane unit bench measures the time from the lane clock edge that registers the latest lane's marker to the
core edge that registers the aligned sample, for every block start while alignment holds. Each seed draws its
own lane skews (0 to 6 words), lane phases and lane periods within 100 ppm. The target fails when a run fails,
when a run prints no figure, or when the worst figure exceeds the limit::

    marker latency: 64 seeds, 512 markers, lane skew spreads up to 6 words
    marker latency: worst 107.6 ns (8.97 core cycles) at seed 37, limit 174.5 ns (14.54 core cycles, 3 lane and 5 core cycles)
    marker latency: pass, 0 of 64 runs failed

The bench takes ``+latency_limit_ns`` in place of the specified limit (``MARKER_LIMIT_NS`` in make). The
worst figure is 5.6 core cycles inside the limit, so a limit one core cycle tighter (162.5 ns) still passed. A
limit one core cycle below the worst figure (95.6 ns) failed every seed::

    seed 1: FAIL (exit 0, figure '8 101.7 95.6')
      BENCH FAIL 88374000: marker latency 101.7 ns
    marker latency: FAIL, 64 of 64 runs failed

The target also failed on a copy of the RTL in ``build/own_checks/mutant`` whose write pointer was coded as
``write_next ^ (write_next >> 2)`` (no lane aligned), and with ``deskew.sv`` left out (``marker latency: no
figure``). The bench runs the RTL of the lanes, deskew and reset synchronizers, so the Gray wire delay (under
1 ns above) is not part of its figure.

Unit testbenches
----------------

Eleven runs passed: the eight benches, the engine bench's workload run, and both engine runs again at the
design's HYPOTHESES = 1 (the bench's default is 2). A run passes only on a clean exit with ``BENCH PASS`` and
no ``BENCH FAIL`` in its log. On the mutant RTL above the lane bench failed and the target exited 1::

    lane_tb                              FAIL (exit 0)
      BENCH FAIL 21006638: alignment: aligned 0000, expected 1111
    unit tests: 10 passed, 1 failed

Scan shift
----------

The make rule turns the chain list into an include of the testbench. It lists every flop in chain order with a
probe on its Q pin, and marks the flops whose names pass through an instance of ``reset_sync`` in the RTL. The
testbench runs in shift mode with the lane resets asserted and core_rst_n high. It floods every chain with
zeros, then ones, then zeros, measuring each chain's length on both floods, and then shifts random bits through.
At every edge it compares scan_out and every flop with the bit that entered the chain as many edges earlier as
the flop's position. A chain passes when both measured lengths, the listed length and the number of listed
flops agree, and when no output and no flop differs. Every reset_sync flop must hold both 0 and 1 without a
mismatch.

On the placed netlist and its chain list (11,626 flops, chains of 315, 1,295 and 1,296 flops) all 12 chains
passed, and every flop held 0 and 1. The reset_sync flops are these:

.. list-table:: Reset synchronizer flops on the chains
   :header-rows: 1

   * - flop
     - chain
     - position
     - result
   * - u_clock_reset.u_lane_reset_sync0.stage2, stage1
     - 0
     - 20, 58
     - 0 and 1, no mismatch
   * - u_clock_reset.u_lane_reset_sync1.stage2, stage1
     - 1
     - 151, 152
     - 0 and 1, no mismatch
   * - u_clock_reset.u_lane_reset_sync2.stage2, stage1
     - 2
     - 97, 138
     - 0 and 1, no mismatch
   * - u_clock_reset.u_lane_reset_sync3.stage2, stage1
     - 3
     - 127, 134
     - 0 and 1, no mismatch
   * - u_clock_reset.u_core_reset_sync.stage1, stage2
     - 4
     - 735, 737
     - 0 and 1, no mismatch

::

    chain  4: length 1295 and 1295, listed 1295 with 1295 flops, 5210 bits out, 0 mismatches, 0 unknown, 0 flops out of order
    reset_sync flops: 10 in 5 instances, 0 failed
    flops that held 0 and 1: 11626 of 11626
    scan shift: 12 passed, 0 failed

The routed netlist does not exist yet. As a stand-in for another layout, the netlist of ``4_cts.odb`` was written and
run with ``SCAN_NETLIST`` and the same chain list. All 12 chains passed, so the tree stage left the chains as
they were stitched. Three bad chain lists failed:

.. list-table:: Bad chain lists on the placed netlist
   :header-rows: 1

   * - chain list
     - result
   * - two neighbours swapped in chain 6
     - chain 6 fails, 2 flops out of order, scan_out intact; 11 passed, 1 failed
   * - chain 2 listed as 314 flops
     - chain 2 fails, 1,142 mismatches at scan_out; 11 passed, 1 failed
   * - u_core_reset_sync.stage1 swapped with its neighbour
     - that reset_sync flop fails with 912 mismatches, chain 4 fails; 11 passed, 1 failed

A chain list from an earlier placement also failed against a newer netlist (all chains out of order), which is
why a routed netlist must be checked with the chain list of its own run.

Register group gates and SRAM accesses
--------------------------------------

``make group-gate-check`` runs tests/power/unbrx_group_gates_tb.sv, a top around the bench, in the four-state
simulator on ``test=conditioner,seed=3`` and ``test=frames,seed=8``. On every falling edge of core_clk outside reset
and shift it compares the enable of each of the 64 register group and macro port gates with the open condition
that the plan states (section Register group gates), and it fails on a gate open while its group holds, on a gate
closed while its group must take a value, and on a gate that no run opened. On the release 1.1 RTL::

    test=conditioner,seed=3: group gate check: 64 gates, 100443 cycles, 0 faults
    test=frames,seed=8: group gate check: 64 gates, 580513 cycles, 0 faults
    group gate check: 64 of 64 gates seen, 0 never opened

Three copies of the RTL with one gate changed each failed:

.. list-table:: Bad gates
   :header-rows: 1

   * - change
     - result
   * - detector queue storage gate enable tied high
     - ``u_detector.u_queue.u_storage_clock_gate open while its group holds (cycle 17)``, 580,510 faults in the
       frames run
   * - FIR history gate enable tied high
     - ``u_conditioner.u_fir.u_history_clock_gate open while its group holds (cycle 17)``, 99,980 faults in the
       conditioner run
   * - engine mask gate without its clear term
     - ``u_engine.u_mask.u_mask_clock_gate closed while its group must take a value (cycle 2450)``, 102 faults

The conditioner run alone, with the frames run left out, fails with 18 gates never opened.

``make sram-access`` runs tests/power/sram_access_tb.sv on ``test=workload`` and prints each macro's writes and
reads at its pins over the full-load symbol, and its clock edges without an access. It fails on a missing count, on
a window other than the bench's, and on an idle edge: on the release 1.0 RTL, whose macro clocks ran on every cycle,
every macro failed with idle edges, and it failed on a macro name left out of its list.

Not checked
-----------

- No figure here comes from a routed database. The Gray figures rest on placement estimates, and the SPEF path
  was tried only with those estimates written as SPEF.
- The scan test covers shift only, with zero-delay cell models and one time unit from clock to Q. Capture is
  not simulated, and shift-mode timing is not checked here.
- The marker latency is measured on the RTL, without wire or cell delays.
