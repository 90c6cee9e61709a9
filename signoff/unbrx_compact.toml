# The compact outline at the 83.3 MHz grade: the same netlist, modes and checks as unbrx in a smaller die, built
# in its own folder.
include = ["signoff/unbrx_compact.limits.toml", "signoff/unbrx_common.toml"]
design = "design.json"

# The 83.3 MHz grade's netlist, shared with unbrx, and this outline's layout.
[files]
synth = "build/flow/synth/unbrx.v"
def = "build/compact/flow/final/unbrx.def"
gds = "build/compact/flow/final/unbrx.gds"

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
