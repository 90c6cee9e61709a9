# LIBRARIES
# The kit cells and SRAM macros that the RTL instantiates stay cells of these libraries in the reference.
read_liberty $::env(SLOW_LIB)
read_liberty {*}$::env(MACRO_LIBS)
set_thread_count $::env(THREADS)

# DESIGN
# The grade's RTL defines, as in synthesis.
set defines {}
foreach name [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] { lappend defines -define $name }
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_PARAMETERS) {*}$::env(RTL_SOURCES)
remove_ports {*}$::env(REMOVED_PORTS)

write_reference -findings $::env(FINDINGS) $::env(REFERENCE)
