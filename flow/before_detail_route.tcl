# CLOCK LAYERS
# The layer range of the clock nets is given again for the detailed router, which runs in a session of its own.
source [file join [file dirname [info script]] clock_layers.tcl]
