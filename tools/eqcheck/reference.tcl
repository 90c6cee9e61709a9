# LIBRARIES
# The kit cells and SRAM macros that the RTL instantiates stay cells of these libraries in the reference.
read_liberty $::env(SLOW_LIB)
read_liberty {*}$::env(MACRO_LIBS)
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_PARAMETERS) {*}$::env(RTL_SOURCES)
remove_ports {*}$::env(REMOVED_PORTS)

write_reference -findings $::env(FINDINGS) $::env(REFERENCE)
