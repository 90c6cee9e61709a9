# Functional mode of the 100 MHz grade (unbrx_fast).
# The grade sets core_clk's period; all else is shared by the grades, in constraints/func_mode.tcl.
set core_clk_period 10.0
source constraints/func_mode.tcl
