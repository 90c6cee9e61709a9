# The release outline.
include = ["signoff/unbrx.limits.toml", "signoff/unbrx_common.toml"]

# The one synthesized netlist, and this outline's layout.
[files]
synth = "build/flow/synth/unbrx.v"
def = "build/flow/final/unbrx.def"
gds = "build/flow/final/unbrx.gds"
