# BASE LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco1_hold.tcl]
set held [hold_wires {}]

# PROBE NETS
# An open pin can be reached only where no held wire covers its way in. Each spare's output and each revision
# cell's HI pin is joined to its neighbour by name, in its own cluster, on a net of its own, and the router is
# asked for a way into every one of them. Nothing of this session is kept but its list of pins without one.
set pins {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        lappend pins $iterm
      }
    }
  } elseif {[regexp {^u_reg_port\.u_revision[0-9]+\.u_tie$} [$inst getName]]} {
    lappend pins [$inst findITerm HI]
  }
}
set pins [lsort -command {apply {{a b} {
  string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}}} $pins]
set probe 0
foreach iterm $pins {
  if {$probe % 2 == 0 && $probe + 1 < [llength $pins]} {
    set net [odb::dbNet_create $block eco1_probe_$probe]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr probe
}

set failed [catch {tee -variable messages [list route_held $::env(REPORT_DIR)/eco1_access_drc.rpt]} error]
set unreachable [lsort -unique [regexp -all -inline {No access point for [^ ]+} $messages]]
set unreachable [lmap line $unreachable { lindex [split $line] end }]
if {$failed && ![llength $unreachable]} {
  error "eco1 access: the router stopped without naming a pin: $error"
}
set channel [open $::env(UNREACHABLE_PINS) w]
puts $channel [join $unreachable \n]
close $channel
utl::report "eco1 access: [llength $pins] open pins probed, [llength $unreachable] without a way in: $unreachable"
