# The layout flow's constraints, functional and shift paths in one pass, of the 83.3 MHz grade (unbrx and unbrx_compact).
# The grade sets core_clk's period; all else is shared by the grades, in constraints/flow_mode.tcl.
set core_clk_period 12.0
source constraints/flow_mode.tcl
