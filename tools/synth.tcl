# LIBRARIES
# The slow corner comes first, since the first library sets the units. The macros come last, from the run-time
# copies without their 0.04 ns pin limit.
read_liberty $::env(SLOW_LIB)
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEF) {*}$::env(MACRO_LEFS)
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

# REGISTERS
# Registers keep their names and their stored polarity, and equal or constant ones stay, so that the sign-off
# checks and the crossing constraints find every flop of the RTL (a Gray pointer's top bit equals its binary one).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A grade's RTL define (UNBRX_FAST for the 100 MHz grade) selects its structures; the 83.3 MHz grade has none.
set defines {}
foreach name [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] { lappend defines -define $name }
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_PARAMETERS) {*}$::env(RTL_SOURCES)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC)] $::env(SDC)

# CLOCKS
# The periods that synthesis targets, for the grade's record.
set clock_report [open $::env(REPORT_DIR)/synth_clocks.txt w]
foreach clock [get_clocks *] {
  puts $clock_report [format "%-10s %.2f ns" [get_full_name $clock] [get_property $clock period]]
}
close $clock_report

synthesize -stages [file join [file dirname $::env(NETLIST)] stages]

report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
write_netlist $::env(NETLIST)
