# HELD WIRING
# Every routed net but those named becomes special, its shapes special wires, so that the router neither rips it
# up nor moves it. This works only on a layout read from DEF. DEF writes special wiring as centre lines, which
# the held via patches do not fit, so release_wires takes the wires off again before a DEF is written.
proc hold_wires {free_names} {
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $free_names} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_wires {held} {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
}

# The layers of the base: signals on met1 to met4, clocks on met3 and met4.
proc route_held {drc_report} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1-met4 0.2
  global_route
  detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
}
