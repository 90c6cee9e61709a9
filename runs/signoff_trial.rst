Sign-off checks on the trial netlist
====================================

The sign-off command was run on the RTL of r21 with the checks that need no routed layout. The bench, coverage
and mutant checks come from ``signoff run signoff/unbrx.toml --only lock,design,bench,coverage,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        19 of 19 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 489 s
    SIGNOFF PARTIAL unbrx (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

Coverage reached 98.5% of lines and 97.7% of branches, and the mutants 28 of 30 over all modules (93%) and 17 of
20 in control logic (85%). The workload run gave symbol_cycles 614,140, tracked_bursts 64, new_detections 32 and
hypotheses_per_read 1.

Early sign-off on the placed DEF (``make early``), with ideal clocks and no parasitics, in the func, shift and
capture modes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  constrained  26 of 26 items passed, 133 s
    PASS  sdc          37 of 37 items passed, 134 s
    PASS  placement    2 of 2 items passed, 310 s
    SIGNOFF PARTIAL unbrx (not signed off): 5 passed; not run: design, bench, coverage, mutants, ...

These lines are from r18's DEF; the same run on r21's DEF, from a fresh clone through CI, passed the same five
checks in 294 s. The early run
notes that the register port's two-cycle multicycle paths need the project's proof: the bench's held-input checker
covers them in every run and was seen to fire on the regport run's deliberately early request. Gate-level
simulation, equivalence by the sign-off command, timing with parasitics, layout and decks have not been run,
because there is no routed layout yet.
