# DESIGN
# Read as the routed reports read it: the SDC again behind the tree, and the parasitics after each read.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# COUNTER REGISTERS
set block [ord::get_db_block]
array set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_detector\.(lost|skipped)\[[0-9]+\]} [string map {\\ {}} [$inst getName]] -> counter] &&
      [[$inst getMaster] isSequential]} {
    lappend registers($counter) [get_cells [$inst getName]]
  }
}

proc register_pins {cells pin} {
  lmap cell $cells { get_pins [get_full_name $cell]/$pin }
}

proc worst {pins property} {
  tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin $property }]
}

# SLACK
# Setup and hold at the registers' next-state pins, which the increment gate feeds, and at their outputs, which
# the all-ones detect now loads.
set channel [open $::env(REPORT) w]
puts $channel [format "%-28s %10s %10s" pins "setup (ns)" "hold (ns)"]
foreach counter {lost skipped} {
  if {[llength $registers($counter)] != 16} {
    error "eco1 paths: [llength $registers($counter)] registers of u_detector.$counter"
  }
  foreach pin {D Q} {
    set pins [register_pins $registers($counter) $pin]
    puts $channel [format "%-28s %10.3f %10.3f" "u_detector.$counter $pin" [worst $pins slack_max] \
      [worst $pins slack_min]]
  }
}
puts $channel ""

# SLEW OF THE REWIRED SPARES
# The worst slew on each net that a wired spare drives, to compare with the SDC's limit.
puts $channel [format "%-28s %10s" "spare output" "slew (ns)"]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} continue
    set pins [get_pins -of_objects [get_nets [[$iterm getNet] getName]]]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    puts $channel [format "%-28s %10.3f" [$inst getName] $slew]
  }
}
puts $channel ""

foreach counter {lost skipped} {
  puts $channel "WORST SETUP INTO u_detector.$counter"
  with_output_to_variable report {
    report_checks -path_delay max -to [register_pins $registers($counter) D] -fields {slew cap fanout} -digits 3
  }
  puts $channel $report
}
close $channel
