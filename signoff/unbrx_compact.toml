# The compact outline: the same netlist, modes and checks as unbrx in a smaller die, built in its own folder.
include = ["signoff/unbrx_compact.limits.toml", "signoff/unbrx_common.toml"]

# The one synthesized netlist, and this outline's layout.
[files]
synth = "build/flow/synth/unbrx.v"
def = "build/compact/flow/final/unbrx.def"
gds = "build/compact/flow/final/unbrx.gds"
