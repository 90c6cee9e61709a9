fast01: timing at 10.0 ns before any RTL change
=================================================

The 100 MHz grade (unbrx_fast) starts from the released RTL. Before changing any RTL we timed three layouts at
10.0 ns and grouped the setup endpoints by unit with ``make slack-by-unit``: the released unbrx layout, and the
grade's own netlist synthesized at 10.0 ns, placed and given its clock tree. Every report is functional mode at
ss with the grade's SDC (constraints/unbrx_fast_func.sdc), so scan flops, clock gates, the 5% derates and the
0.36 ns setup uncertainty are all in. The flow's timer reads slack about 0.26 ns lower than sign-off on the
released layout (+0.355 against +0.617 ns at 12.0 ns), so these figures are on the safe side.

Released layout at 10.0 ns
--------------------------

Release 1.3's routed unbrx with its extracted ss SPEF, synthesized and repaired for 12.0 ns::

    setup endpoints under 0.0 ns by unit, 6_final.odb, unbrx_fast_func.sdc
    unit                 endpoints     worst     total
    u_conditioner              323    -1.645    -180.0
    u_engine datapaths         104    -1.585     -74.0
    u_engine control            83    -1.536     -38.7
    u_detector                 125    -1.268     -56.9
    u_reg_port                  18    -1.268      -9.7
    u_demodulator               24    -1.034     -11.0
    u_sample_buffer              8    -0.847      -4.9

685 endpoints fail, worst -1.645 ns, total -375 ns. The failing registers are the ones the plan names: the CIC
integrator states and comb delays, the FIR partial sums, the mixer integrals and NCO frequency, the energy
products and best reference, the detector's suppression flags and power total, the register read data, the
demodulator accumulator and the sample buffer's count and bank stage resets (recovery).

The grade's own netlist
-----------------------

Synthesis against constraints/unbrx_fast_flow.sdc (``make CONFIG=unbrx_fast synth``, core_clk 10.00 ns in
build/fast/flow/reports/synth_clocks.txt) maps the long adders to faster structures:

.. list-table::
   :header-rows: 1

   * - stage
     - unbrx at 12.0 ns
     - unbrx_fast at 10.0 ns
   * - synthesized cells
     - 40,689
     - 42,348 (+4.1%)
   * - placed cells, cell area
     - 51,877, 667,887 um2
     - 53,769, 670,499 um2
   * - placement, setup WNS (ideal clocks)
     - +0.344 ns
     - +0.168 ns
   * - after the tree and repair, setup WNS at ss
     - +0.707 ns
     - +0.582 ns
   * - after the tree and repair, hold WNS at ff
     - +0.079 ns
     - +0.082 ns
   * - utilization after the tree
     - 49.5%
     - 49.6%

At placement the grade has 8 endpoints under 0.75 ns, and none fails::

    setup endpoints under 0.75 ns by unit, 3_place.odb, unbrx_fast_func.sdc
    unit                 endpoints     worst     total
    u_detector                   3     0.168       1.1
    u_conditioner                2     0.579       1.3
    u_engine control             2     0.590       1.3
    u_engine datapaths           1     0.737       0.7

The worst placed path is the detector's queue hit flag from the scan bin (+0.168 ns), then a multiplier
product (+0.349 ns). With the tree built and repaired, the worst endpoints are two scan outputs on their 5.0 ns
budget (+0.582 and +0.640 ns) and the mixers' sine operand registers (+0.637 ns).

What it means for the RTL
-------------------------

The single-cycle loops and carry chains that fail on the released layout meet 10.0 ns once synthesis and
repair aim at it. The CIC integrators already split their carries, and synthesis at 10.0 ns maps the other
chains with faster adders for 1,659 more cells. No path calls for an RTL change, so the RTL stays as frozen
and the three grades share it. The grade define UNBRX_FAST is set by design_fast.json and passed to synthesis,
the bench and the checks, and guards no code at this release.
