Power recovery: release 1.0 to release 1.1
==========================================

The locked limits of release 1.1 measure power over the symbol at full load of the workload run (from the bench's
symbol_start_ns to symbol_end_ns) and hold the standard cells' power to 50.0 mW and the SRAM figure to 72.0 mW.
Each step below was measured by the sign-off power check (``signoff run --only power``) on a routed layout, and
flow/power_report.py summed its instance table. The reports are in runs/power.

Starting figure
---------------

power00 is the power check on the release 1.0 layout (commit 3c5b9b6) with the new window, from 1,350,403 to
8,720,419 ns of the run: power_mw 137.09, macro_power_mw 71.50, cell_power_mw 65.59, as the limits' own note
gives. Of the standard cells' power, the flops took 36.0 mW, the clock gates' copies 9.7 mW, the clock buffers
14.7 mW and the logic 5.2 mW (runs/power/power00_release_1_0.txt). Nearly all of it is the clock reaching flops
that hold: the detector queue storage (2,048 flops, 8.2 mW), the FIR history (1,152 flops, 4.5 mW), the engine mask
(512 flops, 2.0 mW), the comb delay rings (640 flops, 2.5 mW) and the integrator pairs (640 flops, 2.5 mW) led the
register groups at about 3.9 uW a flop. The SRAM views' 35.5 mW was all clock-pin power, which the kit's Liberty
gives whatever the chip selects.

Steps
-----

The three RTL steps touch different units, so their gains show unit by unit in one run. power11a is the power
check on the first routed layout with all three (the RTL of commit e3d9de2); signoff11 adds the flow's port hold
repair, which moves no gate.

.. list-table:: Power over the full-load symbol by unit (mW)
   :header-rows: 1

   * - unit
     - power00
     - power11a
     - signoff11
     - step that changed it
   * - conditioner
     - 12.67
     - 1.56
     - 1.57
     - 44 group gates, rings rebuilt as arrays (commit 771023b)
   * - detector, with the FFT memory
     - 24.75
     - 9.70
     - 9.70
     - queue storage gate (9d37ff5) and FFT port gates (e3d9de2)
   * - engine, with the context memory
     - 19.78
     - 13.80
     - 13.80
     - mask gate (9d37ff5) and CTX port gates (e3d9de2)
   * - sample buffer, with six SRAMs
     - 53.45
     - 28.07
     - 28.07
     - bank port gates (e3d9de2)
   * - clock tree above the gates
     - 14.69
     - 11.43
     - 11.45
     - fewer free leaves; more tap drivers for the gate copies
   * - logic, all units
     - 5.20
     - 6.15
     - 6.16
     - the conditioner's read multiplexers
   * - cell_power_mw
     - 65.59
     - 38.70
     - 38.74
     -
   * - macro_power_mw
     - 71.50
     - 38.50
     - 38.50
     -

The flops fell from 36.0 to 13.7 mW. The gates' copies fell from 9.7 to 7.4 mW although they grew from 1,112 to
1,561, because the unit gates lost the queue and the mask (469 detector copies became 198) and a closed copy costs
about 2.3 uW against about 10 uW open. The leaf buffers fell from 6.6 to 2.3 mW with the free flops they drove.

What limits the figure now
--------------------------

The largest parts left are the clock tree above the gates (11.5 mW: tap drivers 4.9, H-tree 2.4, leaf buffers 2.3,
tap buffers 1.1), the engine's flops and unit gate copies (6.6 and 3.1 mW), which run during tracking, and the
mostly closed gate copies (2.6 mW), which a gate placed higher in the tree would save at a cost in insertion
(doc/plan.rst, section Register group gates). In the measured symbol no lane samples arrive, so the conditioner is
idle there; with lanes streaming its gates open on 0.5% to 30% of cycles.
