Own checks at the 100 MHz grade (unbrx_fast)
=============================================

Our own checks had been written for core_clk at 12.0 ns (design review finding F2). The bench script passed
``+period_ns=12.0`` to every run, the lane unit bench generated its core clock at 12.0 ns, and the make include
fixed ``CORE_PERIOD_NS := 12.0``, so the marker latency was held to 174.5 ns at either grade. The checks now take
core_clk's period and the RTL defines from the configuration, and every run below was made with
``CONFIG=unbrx_fast`` (10.0 ns, define ``UNBRX_FAST``) and again, where noted, with ``CONFIG=unbrx`` (12.0 ns).

What changed
------------

- ``tools/bench.sh`` reads the design file named by ``DESIGN_FILE`` (``design.json`` by default) for the runs,
  the bench files, the period of its first clock, which must be core_clk, and its ``defines`` list. The period
  goes to every run as ``+period_ns``, and each define to Verilator as ``+define+NAME`` and to the four-state
  simulator as ``-DNAME``. For unbrx the runs and their arguments are as before.
- ``tools/checks.mk`` takes ``CORE_PERIOD_NS`` and ``RTL_DEFINES`` from the Makefile and stops with an error when
  the period is empty. The unit benches and the marker latency runs get ``-DNAME`` for each define and
  ``+core_period_ns``. The marker target fails a seed whose log reports another core period than the grade's.
- ``tests/unit/lane_tb.sv`` generates core_clk from ``+core_period_ns`` and computes its marker limit from it.
  ``tests/unit/lane_wrappers_tb.sv``, which runs the kit's macro models with their read data 3 ns after the
  falling edge, takes the same plusarg. Both fail at once without it. The other unit benches run a single clock
  with behavioural models and count cycles, so their fixed 12 ns clock and their time-outs do not depend on the
  grade.
- ``tools/eqcheck.mk`` builds the reference with the grade's defines (``tools/eqcheck/reference.tcl`` passes
  ``-define NAME``), takes the synthesized netlist and its stage hints from the grade's synthesis folder
  (``build/flow`` or ``build/fast/flow``) and works in ``$(OUT)/eqcheck``. ``tools/cts.mk`` passes the same
  settings to the equivalence runs behind the clock tree and on the final netlist.
- The Makefile's ``hypotheses-check`` elaborates with the grade's defines and logs to ``$(OUT)/checks``, and
  ``make sim`` builds the bench in ``$(OUT)/bench``.

Marker limit
------------

The limit is 3 lane plus 5 core cycles. The lane cycle is now taken at the SDC's lane clock period, 38.14 ns, a
little under the fastest legal lane clock's 38.143 ns (26.2144 MHz + 100 ppm), so the limit is the tighter one.
Before, it was the bench source's slowest period, 38.1508 ns.

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk
     - limit before
     - limit now
   * - unbrx, unbrx_compact
     - 12.0 ns
     - 174.45 ns (printed 174.5)
     - 174.42 ns (printed 174.4)
   * - unbrx_fast
     - 10.0 ns
     - 174.45 ns
     - 164.42 ns (printed 164.4)

Marker check on a slow mutant
-----------------------------

Two copies of the RTL were made outside the checkout, each with a shift register of core flops behind the write
pointer synchronizer in ``lane_rx.sv``. Every word, and so the latest lane's marker, reaches the deskew that many
core cycles later, and nothing else changes. Both ran with::

    make CONFIG=unbrx_fast marker-latency MARKER_SEEDS="1 2 3 4" UNIT_SOURCES="COPY/*.sv"

The RTL itself measures 89.7 ns at these seeds, 7.5 core cycles inside the limit. One added core cycle moves the
worst figure by exactly 10.0 ns and still passes::

    marker latency: worst 99.7 ns (9.97 core cycles) at seed 4, limit 164.4 ns (16.44 core cycles, 3 lane and 5 core cycles)
    marker latency: pass, 0 of 4 runs failed

Eight added core cycles put every seed between the two grades' limits, and the check fails on each::

    seed 1: FAIL (exit 0, figure '8 164.7 164.4')
      BENCH FAIL 88435000: marker latency 164.7 ns
    seed 4: FAIL (exit 0, figure '8 169.7 164.4')
      BENCH FAIL 88435000: marker latency 169.7 ns
    marker latency: worst 169.7 ns (16.97 core cycles) at seed 4, limit 164.4 ns (16.44 core cycles, 3 lane and 5 core cycles)
    marker latency: FAIL, 4 of 4 runs failed

The same copy passes against the 83.3 MHz grade's limit (``MARKER_LIMIT_NS=174.4``, and also 174.5)::

    marker latency: worst 169.7 ns (16.97 core cycles) at seed 4, limit 174.4 ns (17.44 core cycles, +latency_limit_ns)
    marker latency: pass, 0 of 4 runs failed

Without ``CORE_PERIOD_NS`` the target stops with ``CORE_PERIOD_NS is empty: make sets core_clk's period from
CONFIG``, and the lane bench without ``+core_period_ns`` prints ``BENCH FAIL: no core period``.

Results at 10.0 ns
------------------

Each target ran alone with four threads (``make CONFIG=unbrx_fast THREADS=4 TARGET``). The bench logs report
``core period 10.000 ns``.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
     - time
   * - ``model-test``
     - pass
     - 41 tests (grade-free)
     - 7 s
   * - ``hypotheses-check``
     - pass
     - HYPOTHESES = 3 stops at ``hypotheses_must_be_1_2_or_4``, 1 elaborates
     - 2 s
   * - ``unit-tests``
     - pass
     - 11 of 11 runs
     - 4 s
   * - ``marker-latency``
     - pass
     - 64 seeds, 512 markers, worst 89.9 ns (8.99 core cycles) at seed 11, limit 164.4 ns
     - 7 s
   * - ``align-seeds``
     - pass
     - 80 runs, worst 2,996 cycles after the first marker (seed 1), limit 50,000
     - 45 s
   * - ``gate-check``
     - pass
     - frames and admission runs
     - 8 s
   * - ``group-gate-check``
     - pass
     - 64 of 64 gates seen, 0 faults (conditioner run 120,095 cycles, frames run 580,513)
     - 7 s
   * - ``sram-access``
     - pass
     - every macro counted, no idle edge
     - 13 s
   * - ``sim-four-state``
     - pass
     - 11 of 11 runs, workload ``FIGURE symbol_cycles 615300``
     - 29 s
   * - ``bench``
     - pass
     - lock, design, bench, coverage and mutants
     - 7 min

::

    marker latency: 64 seeds, 512 markers, lane skew spreads up to 6 words
    marker latency: worst 89.9 ns (8.99 core cycles) at seed 11, limit 164.4 ns (16.44 core cycles, 3 lane and 5 core cycles)
    marker latency: pass, 0 of 64 runs failed
    align seeds: worst 2996 cycles after the first marker at test=align,seed=1, limit 50000
    align seeds: pass, 0 of 80 runs failed, 0.5 s a run

The full-load symbol in the SRAM access run (window 1,174,517 to 7,327,867 ns, 615,335 core cycles):

.. list-table::
   :header-rows: 1

   * - macro
     - writes
     - reads
   * - SB0
     - 512
     - 1,024
   * - SB1
     - 115
     - 0
   * - SB2
     - 0
     - 131,072
   * - SB3
     - 0
     - 131,072
   * - SB4
     - 0
     - 163,840
   * - SB5
     - 0
     - 164,864
   * - FFT
     - 21,504
     - 21,506
   * - CTX
     - 256
     - 6,621
   * - SOFT
     - 0
     - 0

The sign-off bench checks ran as ``make CONFIG=unbrx_fast bench BENCH_CHECKS="lock,design,bench,coverage,mutants
-j 6"``, the extra option only holding the sign-off command to six cores::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 395 s
    figures: bench_symbol_cycles=6.153e+05 bench_tracked_bursts=64 bench_new_detections=32 bench_hypotheses_per_read=1

The three surviving mutants are those of the 83.3 MHz grade (0, 90 and 97). ``make CONFIG=unbrx_fast sim`` also
built the bench in Verilator with ``+define+UNBRX_FAST`` and passed all 11 runs.

Results at 12.0 ns
------------------

.. list-table::
   :header-rows: 1

   * - target (``CONFIG=unbrx``)
     - before
     - now
   * - ``unit-tests``
     - 11 of 11 runs
     - 11 of 11 runs
   * - ``marker-latency``
     - worst 107.6 ns at seed 37, limit 174.5 ns
     - worst 107.6 ns at seed 37, limit 174.4 ns
   * - ``align-seeds-ci``
     - not recorded
     - 32 runs, worst 2,513 cycles (seed 1)
   * - ``sim-four-state``
     - not recorded
     - 11 of 11 runs, workload ``FIGURE symbol_cycles 615122``

At both grades the alignment takes about 30 us from the first marker (2,996 x 10.0 ns, 2,513 x 12.0 ns), since it
is paced by the lane words.

On the routed layout
--------------------

The checks that need the grade's layout ran in signoff14f (runs/fast02_route_signoff.rst), a clean checkout of
``cbe3138`` built with ``make CONFIG=unbrx_fast signoff-config``, and every own script passed at 10.0 ns::

    PASS unbrx_fast route-clocks (5 s)
    PASS unbrx_fast gray-check (4 s)
    PASS unbrx_fast marker-latency (10 s)
    PASS unbrx_fast align-seeds (53 s)
    PASS unbrx_fast gate-check (10 s)
    PASS unbrx_fast group-gate-check (9 s)
    PASS unbrx_fast sram-access (14 s)
    PASS unbrx_fast scan-sim-final (38 s)
    PASS unbrx_fast sim-four-state (41 s)
    PASS unbrx_fast floorplan-check-final (37 s)
    PASS unbrx_fast eqcheck-final (17 s)
    own scripts of unbrx_fast: 0 failed

The equivalence run on the routed netlist built its reference with ``UNBRX_FAST`` from build/fast/flow and ended
``Verdict: EQUIVALENT (exit 0)``. The RTL has no ``UNBRX_FAST`` section, so the 10.0 ns runs differ from the
12.0 ns ones only in the clock.
