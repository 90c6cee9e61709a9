r07 to r08: capture registers and the deskew
============================================

With a newer RTL (r07) the placed report showed the SRAM read pins of the two west banks over the
macros' own load limit, and slew misses behind them::

    u_sample_buffer.u_bank0.u_macro/dout1[0]    0.03    0.04   -0.01 (VIOLATED)
    u_sample_buffer.u_bank3.u_macro/dout1[7]    0.03    0.03   -0.00 (VIOLATED)

The bank capture registers had been placed in the logic cluster, up to 1.5 mm from banks 0 and 3, with
three buffers on each read bit. Read data leaves a macro after the falling edge, so the capture register
belongs beside the read pins. A region was added 10 to 40 um beyond each macro's read edge that holds its
wrapper's read_data registers (r08). Every macro's read path then had 3.9 ns or more to spare at ss, and
only the bank 0 and 3 bit 0 pins stayed over the limit.

r08 showed the next cause. The deskew registers were spread over 1.8 mm, and the read of the lane storage
arrays took 5.33 ns of its 6 ns bound, through an a221oi_1 driving 0.05 pF at a 2.6 ns slew::

    u_deskew.view_head[47]$_DFFE_PP_/D    5.45    5.33    0.12 (MET)

A region for the deskew registers just east of the lane regions brought that path to 3.07 ns.

.. list-table::
   :header-rows: 1

   * - figure at ss, placed
     - r07
     - r08
     - r10
   * - setup WNS
     - 0.231
     - 0.125
     - 0.760
   * - worst macro read path slack
     - 3.25
     - 3.85
     - not measured
   * - storage array to deskew
     - 3.67
     - 5.33
     - 3.07

The slew and load misses that placement repair left (52 pins in r10) were not chased at this stage; the
repair after the clock tree handles them.

A later trial (r13) cut each capture region to the span of the read pins, to clear the last read pins over
their load limit. The storage array read then took 5.98 ns against its 6 ns bound (-0.94 ns), behind weak
cells at slews up to 2 ns that placement repair had left, so the full macro width stays. This crossing moved
between 3.1 and 6.0 ns over runs r08 to r13 and needs watching after the clock tree.
