# PATCHED LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set channel [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $channel]] \n]
close $channel

# ROUTE
# Every other net is held as it is, and the instances are counted, since the router must add none.
source [file join [file dirname [info script]] eco1_hold.tcl]
set held [hold_wires $touched]
set cells [llength [$block getInsts]]
utl::report "eco1 route: [llength $held] nets held, [llength $touched] to route"
route_held $::env(REPORT_DIR)/eco1_route_drc.rpt
if {[llength [$block getInsts]] != $cells} {
  error "eco1 route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco1 route: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
release_wires $held
write_def $::env(ROUTED_DEF)
