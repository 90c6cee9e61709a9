# CLOCK LAYERS
# The trunk, the H-tree and every clock net above the leaves keep to met3 and met4. Given the clock layer range
# alone, the router left 420 um of an H-tree arm on met1, where it took 0.14 ns of wire delay. The leaf nets
# stay free, because their flops' pins lie on li1.
set upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set upper 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || [$master findMTerm Q] ne "NULL")} {
      set upper 0
      break
    }
  }
  if {$upper} {
    lappend upper_clock_nets [$net getName]
  }
}
source $::env(NET_LAYERS_TCL)
hold_net_layers met3-met4 $upper_clock_nets
utl::report "clock layers: [llength $upper_clock_nets] clock nets above the leaves on met3 and met4"
