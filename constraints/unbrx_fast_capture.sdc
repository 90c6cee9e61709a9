# Scan capture mode of the 100 MHz grade (unbrx_fast).
# The grade sets core_clk's period; all else is shared by the grades, in constraints/capture_mode.tcl.
set core_clk_period 10.0
source constraints/capture_mode.tcl
