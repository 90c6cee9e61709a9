route04 to route09: core_clk on the routed wires
================================================

route03 met setup and hold but not the clock: core_clk reached 4.144 ns of insertion and 0.700 ns of skew at ss
on the extracted wires (``make route-clocks``), against 3.73 and 0.53 ns on placement parasitics. These runs found
the causes one by one. Figures are at ss, max RC, with the SDC's derates.

Causes and fixes
----------------

- **Clock nets on met1.** The flow's hook had given clock nets the layer range met1-met4, and the first trunk arm
  ran 700 of its 800 um on met1, with 0.12 ns of wire delay. With ``-clock met3-met4`` (route04) the guides were
  right, but the detailed router still left 420 um of the first H-tree arm on met1::

      clock_htree_1_1/Y (sky130_fd_sc_hd__clkinv_16)    0.263    1.477
      clock_htree_2_2/A (sky130_fd_sc_hd__clkinv_16)    0.142    1.619   (wire)

  From route05 every clock net above the leaves is held to met3 and met4 by name (``flow/clock_layers.tcl``); a
  trial detailed route put the same arm 814 um on met3.
- **Double width.** The trunk rule doubled width and spacing. At double width the first arm carried 0.285 pF
  against 0.222 pF at single width, while its resistance on met3 matters little. route06 keeps double spacing
  only, and splits level 3 as well, so every H-tree inverter drives one arm. The taps were reached at 2.16 to
  2.50 ns instead of 2.74 ns, and insertion fell to 3.620 ns, but skew was 0.714 ns.
- **Balance on estimates.** The arm inverters of heavy taps carry up to 18 tap drivers and arrive 0.34 ns after
  those of light taps, and the placement estimate of that difference was too small. route07 tried more arm
  inverters on heavy taps and got worse (3.763 ns, 0.751 ns, setup -0.108 ns), so it was dropped. route08
  balances the groups again in the ECO stage, on the extracted wires, by resizing each early group's delay cell
  and tap driver: the group spread fell from 0.422 to 0.345 ns, and skew to 0.610 ns.
- **Lane roots (route09).** A delay cell at each lane root moves the lane registers later for the port register
  check in shift (runs/signoff02_clean_checkout.rst).

Results
-------

.. list-table:: Routed clocks and timing at ss (ns)
   :header-rows: 1

   * - run
     - core_clk insertion
     - core_clk skew
     - lanes insertion
     - setup WNS
     - hold WNS ss / ff
   * - route03
     - 4.144
     - 0.700
     - 1.19 to 1.35
     - 0.284
     - 0.367 / 0.101
   * - route04
     - 4.012
     - 0.773
     - 1.21 to 1.34
     - 0.443
     - 0.520 / 0.109
   * - route05
     - 4.027
     - 0.770
     - 1.16 to 1.76
     - 0.159
     - 0.505 / 0.113
   * - route06
     - 3.620
     - 0.714
     - 1.23 to 1.69
     - 0.524
     - 0.549 / n/a
   * - route07 (dropped)
     - 3.763
     - 0.751
     - 1.23 to 1.70
     - -0.108
     - 0.527 / 0.115
   * - route08
     - 3.635
     - 0.610
     - 1.23 to 1.69
     - 0.442
     - 0.529 / 0.111
   * - route09
     - 3.659
     - 0.593
     - 2.50 to 2.88
     - 0.155
     - 0.529 / 0.111

At tt and ff route09 gives 2.052 and 1.400 ns of insertion and 0.349 and 0.246 ns of skew. Each run routed with
no violation left by the router. The balance in the ECO stage resizes only, so it can slow a group by no more
than its delay cell and driver allow; 0.345 ns of group spread is what remained.
