Surviving mutants after r21
===========================

The sign-off mutant check on the r21 RTL caught 28 of 30 mutants over all modules and 17 of 20 in control logic.
Five survived. For each, the mutated bit was looked up in the check's netlist (``mutated.v``), because the report
line names the statement around it and not always the bit itself, and what it changes at the
ports was worked out. Two survivors break behaviour that the specification states and are now caught. Three change nothing that
the ports or registers show, and they stay.

.. list-table::
   :header-rows: 1

   * - mutant
     - what the bit does
     - seen at the ports
     - result
   * - 0 (all)
     - ``received[40][0]`` reads as 1 where ``open_next`` is formed, so the demodulator's clock gate never closes
       once it has opened
     - no, power only
     - caught by the gate check, which sign-off cannot run
   * - 10 (all)
     - ``scanning`` is set instead of cleared when the frame output takes a slot
     - frame order
     - caught by the frames run
   * - 90 (control)
     - the engine no longer asks for its clock while its enable differs from its copy ``enabled``
     - no, equivalent
     - survives
   * - 97 (control)
     - the case match for SEARCH_END is inverted in the logic of ``free_index``
     - no, equivalent by reasoning, not proved
     - survives
   * - 106 (control)
     - ``high_running`` in the CIC comb loses its asynchronous reset but still clocks
     - only after a core reset in scan mode
     - caught by the conditioner run

Mutants caught
--------------

Mutant 10 makes the frame output skip its wait for the ring to pass slot 0 after a frame. It then takes the next
waiting slot above the one it has just sent, so frames that start to wait while another is sent leave in ring
order and not lowest first (UNBRX interface note, section Bursts and frames). The frames run sent a single
frame, which no order can break. After its own frame it now appends 1,024 zero words, sets FRAME_TIMEOUT to 0 and
loads three contexts at symbol 9, which open the slots of tags 16, 4 and 40. It then moves the context of tag 16
to symbol 41, and once that frame is offered and held at the port with frame_ready low, those of tags 4 and 40.
The design sends 16, 4 and 40, and the mutant sends 16, 40 and 4::

    BENCH FAIL frames: frame order: beat 0 of frame 2 is 0xa0800000, expected 0x10800000 (6117018.0 ns, cycle 509751)
    BENCH FAIL frames: frame order: beat 0 of frame 3 is 0x10800000, expected 0xa0800000 (6117018.0 ns, cycle 509751)

Mutant 106 hides behind the core reset synchronizer. In functional mode the core domain stays in reset for two
edges after core_rst_n rises, and on those edges the mutated flop takes ``low_running``, which is held at 0. In
scan mode core_rst_n reaches the flops directly (UNBRX interface note, section Resets). A pulse given with the
clocks stopped during a comb pass then leaves ``high_running`` set, and the next edge writes a stale decimated
value into a comb delay, although the combs must start at zero (UNBRX plan, section Conditioner).
After its 50 words the conditioner run now starts the case 15 more times. Every start but the last ends with the
clocks stopped a further 15 core cycles past the end of decimation 17, and core_rst_n is pulsed there in scan
mode with no clock edge. Every start but the first must then give the case's first four words. A comb pass lasts
16 cycles and a decimation about 204, so the stops lie closer together than a pass lasts. With seed 3 the third
stop falls inside a pass (a scratch copy of the bench that read the comb's flops showed this), and the mutant
fails the start after it::

    BENCH FAIL conditioner: conditioner after stop 2: word for block 1 reads 0xfc0e0d09, expected 0xf40e0d09 (682255.0 ns, cycle 56777)

The same run now takes core_rst_n through the scan bypass of every reset synchronizer, which no run did before.

Survivors
---------

Mutant 97 is named in the report by the ``step == 8'd0`` branch, but the mutated bit selects the SEARCH_END item of
the state case. With it, ``free_index`` takes the lowest free context whenever ``step`` is 0 outside SEARCH_END and
holds it in SEARCH_END. The last such cycle before an allocation is the first cycle of the search's last
SEARCH_POST pass. The valid table changes only in SWEEP, in RESULT and at the allocation itself, so the value is
the one that the design computes in SEARCH_END. The mutant is equivalent by this reasoning alone. It is not proved,
because the check's proof did not finish on a design of this size, so it stays a survivor.

Mutant 90 is covered twice over since r19. The top level opens the engine's gate whenever CONTROL bit 2 is set and
while the bit differs from its one-cycle-late copy, so every change of the enable reaches ``enabled`` on the next
edge. The engine's own term adds one idle edge after a disable. On that edge the engine, idle with its enable low,
only refreshes its copies of the write pointer, the queue flag and the settings. It refreshes them again on the
first edge after it wakes, and the sweep that follows every enable sets the scan request in any case. Nothing
reaches a port, so the mutant is equivalent and saves one clock edge for each disable.

Mutant 0 keeps the demodulator's clock running for good once it has started. ``any_open`` feeds only the
demodulator's clock request, which holds the gate open while a slot is open so that the timeout check goes on.
The one effect at the ports is where the slot ring stands when the demodulator wakes. That moves the end of a
header symbol, the end of a copy's last payload symbol and the first beat of a waiting frame by up to 63 cycles.
Neither the interface note nor the plan states these latencies. The one timing figure that the specification
gives, symbol_cycles of the workload run, is 614,140 with and without the mutant. What is left is power, which
the testbench cannot see from the ports.

Gate check
----------

The plan now states when each gated unit is idle and that its gate enable must be low after three idle cycles
(UNBRX plan, section Clock gates). A second top, ``unbrx_gates_tb``, holds the testbench and reads those
conditions and the three enables inside ``dut`` at every falling edge of core_clk. A violation fails the run
through the testbench's own BENCH FAIL line, and the run stops on ``$error``.

Mutant 0 was applied to a copy of the RTL: in ``demodulator_slots``, ``open_next`` takes ``received[40]``
with bit 0 forced to 1. On the RTL of commit 039f216 the frames run then fails as soon as the demodulator has
finished its first symbol::

    BENCH FAIL frames: gates: demodulator clock gate enable high after 3 idle cycles (1141836.0 ns, cycle 95153)
    [1141836.0 ns] %Error: unbrx_gates_tb.sv:67: Assertion failed in unbrx_gates_tb.unnamedblk2: demodulator clock gate open while the unit is idle

The admission run passes with the mutant, because the demodulator never works in it. It still checks the
detector's gate, and the engine's gate while the run holds the engine off.

The same runs pass on the unchanged RTL. In the frames run each of the three gates is seen to close after its unit
has worked::

    gates: engine clock gate closed 3 cycles into an idle spell (cycle 31)
    gates: demodulator clock gate closed 3 cycles into an idle spell (cycle 95153)
    gates: detector clock gate closed 3 cycles into an idle spell (cycle 110019)
    frames: 580529 core cycles, 50398 register accesses
    BENCH PASS

Sign-off cannot take the gate check as an ``[[extra_bench]]``. Its design and bench checks pass with the entry,
but its mutant check simulates a flattened netlist in which ``u_demodulator`` and every other name that the gate
check reads are gone, so the build fails and the whole check with it (``signoff run signoff/unbrx.toml --only
mutants`` with the entry in place)::

    ERROR mutants      0 of 1 items passed, 151 s
            error run: the bench does not build: %Error: tb/unbrx_gates_tb.sv:21:44: Can't find definition of 'u_demodulator' in dotted scope/variable: 'bench.dut.u_demodulator'

The entry is therefore left out, and mutant 0 stays a survivor of the sign-off check. The gate check runs as
``make gate-check`` in the four-state simulator, in CI and among the project's own scripts of ``make signoff``.
With the mutant's RTL copy (``BENCH_RTL=`` on the bench script) it fails the same way there::

    test=frames,seed=8           FAIL    2.4 s
    BENCH FAIL frames: gates: demodulator clock gate enable high after 3 idle cycles (1141836.0 ns, cycle 95153)

Figures
-------

The figures after come from ``signoff run signoff/unbrx.toml --only bench,coverage,mutants -j 4 --out
build/mutants_work/run2``, with the same draw as before::

    PASS  bench        19 of 19 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 829 s
    mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Other jobs loaded the machine during that run, so its bench time is high against the 26.2 s of the r21 trial.
The conditioner and frames runs grow by about 58,000 and 20,000 core cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught over all modules
     - 28 of 30 (93%)
     - 29 of 30 (97%)
   * - mutants caught in control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - lines covered
     - 98.5%
     - 98.5% (1,743 of 1,769)
   * - branches covered
     - 97.7%
     - 97.9% (892 of 911)
   * - bench time in the sign-off check
     - 26.2 s
     - 30.2 s
   * - conditioner run
     - 42,000 cycles
     - 100,000 cycles
   * - frames run
     - 490,000 cycles
     - 510,000 cycles

Both new checks were seen to fail. Before the sign-off run, each kill was reproduced on the check's own mutated
netlist, built with the new bench, with the mutant selected and with none. All eleven runs pass in Verilator
(``make sim``) and in the four-state simulator (``make sim-four-state``). The run count stays at eleven.

What went wrong on the way
--------------------------

The first version put the scan-mode starts ahead of the whole case. Its sign-off run (``build/mutants_work/run1``)
caught mutants 10 and 106, but let mutant 4 survive, an inverted bit in the adder of one CIC integrator that the
case had caught from the power-up reset::

    note: survivor 4 (all): rtl/conditioner_integrator.sv:77: u_conditioner.g_chain[0].u_integrator.high_head[21] inverted in 'high_head[k] + high_input[k]'

Its error shows in word 16 of the case when the stream starts after the power-up reset, and in none of the 50
words after a scan-mode reset. The whole case therefore runs first again, exactly as before, and the stops
follow it. In that order the first stop came at once, because the lane drivers still held the old stream's
indices, and before reg_ack had fallen from the last register access. The reset then cleared reg_ack between two
edges, and the register monitor, which had not seen the reset, reported that reg_ack fell while reg_req was high.
The stops now wait for the new stream to start, and both monitors note a reset that falls between two edges.

Release 1.1
-----------

The power recovery changed the RTL of the conditioner, the detector queue, the engine mask and the SRAM wrappers,
so the mutant check drew its mutants again. In signoff11 it caught 29 of 30 (96.7%) and 18 of 20 in the control
(90%), with 31 mutants set aside by rule (a RAM's idle pins, unused reads or order of words, or scan mode). The
survivors are the same three as before (0, 90 and 97), with the same reasons. Three mutants fell on the new gates.
Two close a gate when its group must change, and the bench caught them: mutant 25 inverts the engine's enable in
the mask gate, mutant 28 holds the soft memory's write gate shut. Mutant 20 inverts an integrator gate's test
enable, which holds that gate open in functional mode, and the check proved it equivalent at the ports. A gate
held open changes nothing at the ports, as for the unit gates; ``make group-gate-check`` is the test that catches
it (runs/own_checks.rst).

Release 1.5
-----------

The mends of release 1.5 changed the deskew and the engine, so the check drew its mutants again. In the release
run (runs/release_1_5.rst) it caught 28 of 30 (93.3%) over all modules and 18 of 20 (90%) in the control logic,
the same in all three base builds, with 31 mutants set aside by rule and mutants 5, 21 and 97 proved equivalent.
Four survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - what the bit does
     - seen at the ports
     - result
   * - 0 (all)
     - the demodulator's gate stays open once opened, as mutant 0 of r21
     - no, power only
     - caught by the gate check, which sign-off cannot run
   * - 8 (all)
     - bit 5 of the saturation value of LANE_ABSENT is inverted, so each lane's count stops at 223 instead of 255
     - yes, after 224 absences of one lane
     - caught by tests/unit/lane_absent_tb.sv, which sign-off does not run
   * - 90 (control)
     - as mutant 90 of r21
     - no, equivalent
     - survives
   * - 98 (control)
     - as mutant 97 of r21 (the bit of the SEARCH_END item in the case that forms ``free_index``)
     - no, equivalent by reasoning, not proved
     - survives

Mutant 8 is a real fault at the registers: LANE_ABSENT saturates at 255 (doc/interface.rst, section Registers),
and no run of the locked top-level bench makes one lane absent more than a few times. The unit bench
``lane_absent_tb`` makes one lane absent 270 times, by reset and by stopped words in turn, and checks the count
after each absence, the other lanes' counts and their alignment, and the clear at a core reset. On a copy of the
RTL with the mutant it fails at the 224th absence (``absence 224 (words stopped), starved: lane 2 absent count
223, expected 224``), and it passes on the RTL. It runs in CI with the unit benches. The sign-off check runs the
locked bench only, so mutant 8 stays a survivor of its figure.
