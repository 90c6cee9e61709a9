# The 100 MHz speed grade in the release outline: the same function, outline, pins and targets as unbrx with
# core_clk at 10.0 ns. Its design file gives the bench the grade's period and sets the grade's RTL define; its
# netlist is synthesized at 10.0 ns and laid out in its own folder.
include = ["signoff/unbrx_fast.limits.toml", "signoff/unbrx_common.toml"]
design = "design_fast.json"

[files]
synth = "build/fast/flow/synth/unbrx.v"
def = "build/fast/flow/final/unbrx.def"
gds = "build/fast/flow/final/unbrx.gds"

# MODES
# core_clk at 10.0 ns in func and capture. Shift runs on scan_clk alone, as in the other grades.
[[mode]]
name = "func"
sdc = ["constraints/unbrx_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unbrx_shift.sdc"]

# Scan capture: scan_mode high, scan_en low, one functional clock pulsed at a time.
[[mode]]
name = "capture"
sdc = ["constraints/unbrx_fast_capture.sdc"]
