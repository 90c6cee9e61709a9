# Latest late arrival of the rising clock edge at the registers and macro clock pins below a leaf.
proc clock_leaf_arrival {leaf} {
  set latest 0.0
  foreach iterm [[[$leaf findITerm [expr {[$leaf findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# The size from the list that brings the latest arrival below the driver nearest the target without passing it,
# or else the fastest. A size whose output slew passes the limit is left out.
proc clock_fit {driver cells leaves target slew_limit} {
  set db [ord::get_db]
  set output [get_pins "[$driver getName]/[expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]"]
  set best {}
  set fastest {}
  foreach cell $cells {
    $driver swapMaster [$db findMaster $cell]
    set arrival [tcl::mathfunc::max {*}[lmap leaf $leaves { clock_leaf_arrival $leaf }]]
    if {$arrival <= $target && [get_property $output slew_max_rise] <= $slew_limit &&
        ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $cell $arrival]
    }
    if {$fastest eq "" || $arrival < [lindex $fastest 1]} {
      set fastest [list $cell $arrival]
    }
  }
  if {$best eq ""} {
    set best $fastest
  }
  $driver swapMaster [$db findMaster [lindex $best 0]]
}
