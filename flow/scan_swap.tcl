# SCAN FLOP SWAP
# Each flop is rebuilt as its scan twin of the same drive (dfrtp_1 becomes sdfrtp_1, edfxtp_1 becomes sedfxtp_1)
# under its own name and on its own nets. The twins have two more pins, so the master cannot simply be swapped.
# A flop that the floorplan put in a region keeps its group. One that it placed goes back to the nearest free
# site, because the twin is wider and may overlap its neighbour.
source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set library sky130_fd_sc_hd__
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN DATA TIE
# SCD is held low until the chains are stitched after global placement, which removes this tie cell. The net
# stays out of repair, which would otherwise buffer a net to every flop only to lose it at the stitching.
set tie_cell [odb::dbInst_create $block [$db findMaster ${library}conb_1] scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie_out]
[$tie_cell findITerm LO] connect $tie_net

set swapped [dict create]
set placed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${library}(e?df\[a-z\]+)_(\[0-9\]+)$" $master_name -> kind drive]} continue
  set twin [$db findMaster ${library}s${kind}_$drive]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  set center [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set keep [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ni {NONE UNPLACED}} {
    lappend placed $inst $center $status
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $tie_net
  $inst setDoNotTouch $keep
  dict incr swapped $master_name
}
$tie_net setDoNotTouch 1

free_site_map
foreach {inst center status} $placed {
  free_site_place $inst {*}$center $status
}

set total 0
foreach {master_name count} $swapped {
  utl::report [format "scan swap: %6d %s" $count $master_name]
  incr total $count
}
utl::report "scan swap: $total flops in all"
