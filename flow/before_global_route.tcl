# PORT BUDGETS BEHIND THE TREE
# The database carries the SDC as written after the tree, with the mean-arrival reference pins of that time.
# The SDC is read again, so that the budgets follow the registers as repaired.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals route on met1 to met4 and clocks on met3 and met4, where the trunk and H-tree rule doubles width and
# spacing. met5 carries only the grid.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2

source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] padding.tcl]
