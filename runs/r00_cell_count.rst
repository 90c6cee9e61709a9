First synthesis: cell count by HYPOTHESES
=========================================

The first synthesis of the complete RTL was run at P = 1, 2 and 4 with the same script and constraints, to
set HYPOTHESES to the value whose cell count lies nearest 37,000.

.. list-table::
   :header-rows: 1

   * - HYPOTHESES
     - cells
     - registers
     - area with macros (um2)
   * - 1
     - 36,108
     - 11,702
     - 2,947,899
   * - 2
     - 40,167
     - 12,337
     - 2,990,610
   * - 4
     - 47,881
     - 13,610
     - 3,076,168

By that rule P = 1 is nearest (892 cells off, against 3,167 at P = 2). The RTL still builds at its default
P = 2, and the layout runs above use P = 2. The counts are totals of a flat netlist; counts per unit were not
taken. Synthesis keeps every register of the RTL by name.
