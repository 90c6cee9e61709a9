# The metal-only ECO on unbrx: saturating overrun counters and METAL_REVISION 1, from spare cells.
include = ["signoff/unbrx.limits.toml", "signoff/unbrx_common.toml"]
design = "design_eco1.json"

# The patched RTL's netlist, synthesized as unbrx's, and the ECO's layout.
[files]
synth = "build/eco1/flow/synth/unbrx.v"
def = "build/eco1/flow/final/unbrx.def"
gds = "build/eco1/flow/final/unbrx.gds"

# MODES
# As unbrx: core_clk at 12.0 ns in func and capture.
[[mode]]
name = "func"
sdc = ["constraints/unbrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unbrx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/unbrx_capture.sdc"]

# FROZEN BASE
# The ECO starts from unbrx's sign-off DEF. met1 to met4 and their vias carry the ECO's own wires, so they are
# judged by the figures below, and only the grid's layers must stay as they are.
[frozen]
start = "build/flow/final/unbrx.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
reason = "metal-only ECO: spare cells are rewired on met1 to met4, and cells, pins, outline, clock tree and grid stay as in unbrx"

# ECO TARGETS
# No cell added, removed, moved or resized. The rerouted nets are exactly the ECO's, 62 as its record lists them:
# per counter the sixteen outputs, the increment net and eleven new nets (four group flags, two half flags and
# their buffered copies, the joined flag and two of the gate), the tie nets of the five spare clusters that gave
# up inputs, and the revision bit.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62
