# The release outline at the 83.3 MHz grade.
include = ["signoff/unbrx.limits.toml", "signoff/unbrx_common.toml"]
design = "design.json"

# The 83.3 MHz grade's netlist, shared with unbrx_compact, and this outline's layout.
[files]
synth = "build/flow/synth/unbrx.v"
def = "build/flow/final/unbrx.def"
gds = "build/flow/final/unbrx.gds"

# MODES
# core_clk at 12.0 ns in func and capture.
[[mode]]
name = "func"
sdc = ["constraints/unbrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unbrx_shift.sdc"]

# Scan capture: scan_mode high, scan_en low, one functional clock pulsed at a time.
[[mode]]
name = "capture"
sdc = ["constraints/unbrx_capture.sdc"]
