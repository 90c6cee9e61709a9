# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# The hand-off timing views are written without the drivers, which the view would otherwise count into every
# input arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW LIMIT
# The macros' own 0.04 ns limit on address and mask pins is met by no cell, so the flow reads a copy of their
# Liberty without it. SDC has no slew limit on an instance pin, so this design-wide one covers the macro inputs.
set_max_transition 0.75 [current_design]
