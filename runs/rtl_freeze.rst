RTL freeze
==========

The RTL is frozen at commit ``272e16a``, the last change to rtl/ ("Take the deskew's head words without a load
enable"). The first full pass ran on it to GDS from a clean checkout, with every sign-off check, the project's own
scripts, coverage and mutants (runs/signoff02_clean_checkout.rst and runs/signoff03_release_candidate.rst). Later
RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

.. list-table:: Frozen netlist (HYPOTHESES = 1)
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells after synthesis
     - 36,771 (36,762 by the sign-off command's count)
     - build/flow/reports/synth_results.txt, sign-off size
   * - registers
     - 11,626
     - synthesis
   * - standard cell area after synthesis
     - 480,870 um2
     - synthesis, less the SRAM macros
   * - SRAM macro area
     - 2,467,020 um2 (nine macros)
     - sign-off placement
   * - cells after routing, without fill and taps
     - 48,535
     - route09
   * - cell area after routing
     - 655,820 um2
     - route09
   * - utilization of the core
     - 48.7%
     - route09
   * - die
     - 3,258.4 x 2,046.4 um
     - sign-off placement

The growth from 36,771 to 48,535 cells comes from scan (all flops swapped in place), 1,111 leaf copies of the
three clock gates, the local clock trees, and hold and timing repair.
