# ROUTED BASE
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record {}

proc note {line} {
  global record
  lappend record $line
  utl::report "eco1: $line"
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# SNAPSHOT
# Every cell's master, place, orientation and status, and every net's pins, to judge the change afterwards.
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [pin_list $net]
}

# FREE SPARES
# A spare is free while every input is still on its cluster's tie cell and the router finds a way into its
# outputs past the base's wires (the access probe's list), so that it can be wired without moving a neighbour.
# Free spares are kept by cluster, the tie cell's name, and by kind.
set channel [open $::env(UNREACHABLE_PINS)]
set unreachable [split [string trim [read $channel]] \n]
close $channel
array set free_cells {}
array set cluster_place {}
set free_count 0
set buried 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] || [$master getName] eq "sky130_fd_sc_hd__conb_1"} continue
  set tie {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1" ||
        ![string match spare_* [[$driver getInst] getName]]} {
      set tie {}
      break
    }
    set tie [$driver getInst]
  }
  if {$tie eq ""} continue
  if {[llength [lmap iterm [$inst getITerms] {
        if {"[$inst getName]/[[$iterm getMTerm] getName]" ni $unreachable} continue; set iterm }]]} {
    incr buried
    continue
  }
  set kind [string map {sky130_fd_sc_hd__ {}} [$master getName]]
  lappend free_cells([$tie getName],$kind) $inst
  set cluster_place([$tie getName]) [centre_of [list $tie]]
  incr free_count
}
note "$free_count free spare cells in [array size cluster_place] clusters,\
  $buried more whose outputs the router cannot reach"
if {!$free_count} {
  error "eco1: no free spare cells in the base"
}

# Clusters for a list of requests, each a point and a purpose, that hold the free cells of NEEDS (kind and
# count). The nearest pair of request and cluster is served first, so that requests share the clusters around
# them fairly. Each request gets its cells as a list of kind and cells.
proc take_cells {needs requests} {
  global free_cells cluster_place dbu
  set open [lsearch -all $requests *]
  array set chosen {}
  while {[llength $open]} {
    set best {}
    foreach cluster [array names cluster_place] {
      set enough 1
      foreach {kind count} $needs {
        if {![info exists free_cells($cluster,$kind)] || [llength $free_cells($cluster,$kind)] < $count} {
          set enough 0
        }
      }
      if {!$enough} continue
      lassign $cluster_place($cluster) cluster_x cluster_y
      foreach index $open {
        lassign [lindex $requests $index 0] x y
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $index $cluster $distance]
        }
      }
    }
    if {$best eq ""} {
      error "eco1: no cluster left with $needs free for [lindex $requests [lindex $open 0] 1]"
    }
    lassign $best index cluster distance
    set cells {}
    foreach {kind count} $needs {
      lappend cells $kind [lrange $free_cells($cluster,$kind) 0 [expr {$count - 1}]]
      set free_cells($cluster,$kind) [lrange $free_cells($cluster,$kind) $count end]
    }
    set chosen($index) $cells
    set open [lsearch -all -inline -not -exact $open $index]
    note [format "cluster %s for %s, %.1f um away: %s" $cluster [lindex $requests $index 1] \
      [expr {double($distance) / $dbu}] [join [lmap inst [concat {*}[dict values $cells]] { $inst getName }]]]
  }
  lmap index [lsearch -all $requests *] { set chosen($index) }
}

# The spares, their tie nets and the revision cells are marked do-not-touch in the base, so each pin is moved
# with the marks lifted and then set again as they were.
proc move_pin {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set marks [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

# Spare inputs leave the tie net for the logic; outputs get a new net.
proc wire_spare {inst inputs output_name} {
  global block
  foreach {pin net} $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm $output
    }
  }
  return $output
}

# COUNTER REGISTERS
# DETECT_OVERRUN's halves: the detector's lost and skipped counters, sixteen registers each.
set counters {lost skipped}
array set counter_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_detector\.(lost|skipped)\[([0-9]+)\]} [plain_name $inst] -> counter bit] &&
      [[$inst getMaster] isSequential]} {
    set counter_flops($counter,$bit) $inst
  }
}
foreach counter $counters {
  for {set bit 0} {$bit < 16} {incr bit} {
    if {![info exists counter_flops($counter,$bit)]} {
      error "eco1: no register for u_detector.$counter\[$bit\]"
    }
  }
}

# INCREMENT NETS
# The increment net of a counter lies in the next-state cone of all sixteen registers, carries none of their
# outputs, and reaches no other register, macro or port. Of such nets the one nearest the registers is taken.
proc fanin_nets {net} {
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  dict keys $seen
}

proc fanout_ends {net} {
  set ends {}
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend ends $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  lsort -unique $ends
}

array set increment {}
foreach counter $counters {
  set next_pins {}
  set outputs {}
  set common {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop $counter_flops($counter,$bit)
    lappend next_pins [$flop findITerm D]
    lappend outputs [[$flop findITerm Q] getNet]
    set cone [fanin_nets [[$flop findITerm D] getNet]]
    set common [expr {$bit == 0 ? $cone : [lmap net $common { if {$net ni $cone} continue; set net }]}]
  }
  set candidates {}
  foreach net $common {
    if {[llength [lmap source [fanin_nets $net] { if {$source ni $outputs} continue; set source }]]} continue
    if {[llength [lmap end [fanout_ends $net] { if {$end in $next_pins} continue; set end }]]} continue
    lappend candidates $net
  }
  # The net nearest the registers has every other candidate in its own cone.
  set chosen {}
  foreach net $candidates {
    set cone [fanin_nets $net]
    if {[llength [lmap other $candidates { if {$other in $cone} continue; set other }]] == 0} {
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    error "eco1: no single increment net for u_detector.$counter ([llength $candidates] candidates)"
  }
  set increment($counter) $chosen
  set increment($counter,registers) [lmap bit [lsearch -all $outputs *] { set counter_flops($counter,$bit) }]
  set increment($counter,outputs) $outputs
}

# INCREMENT POLARITY
# With the count held at zero by case analysis, the increment net's active value sets the lowest register's
# next state to 1, and the other value leaves all sixteen at 0. At all ones the active value wraps every bit
# to 0. Any other result means the net is not the counter's increment, and the ECO stops.
proc next_state {counter count value} {
  global increment counter_flops
  set outputs [lmap net $increment($counter,outputs) {
    get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"
  }]
  set driver [get_pins -of_objects [get_nets [$increment($counter) getName]] -filter "direction == output"]
  set_case_analysis $count $outputs
  set_case_analysis $value $driver
  set state {}
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    set cell [get_cells [$counter_flops($counter,$bit) getName]]
    append state [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/D]]
  }
  unset_case_analysis $outputs
  unset_case_analysis $driver
  return $state
}
foreach counter $counters {
  set active {}
  foreach value {0 1} {
    if {[next_state $counter 0 $value] eq "0000000000000001" &&
        [next_state $counter 0 [expr {1 - $value}]] eq "0000000000000000" &&
        [next_state $counter 1 $value] eq "0000000000000000" &&
        [next_state $counter 1 [expr {1 - $value}]] eq "1111111111111111"} {
      set active $value
    }
  }
  if {$active eq ""} {
    error "eco1: [plain_name $increment($counter)] does not increment u_detector.$counter"
  }
  set increment($counter,active) $active
  set driver [[driver_of $increment($counter)] getInst]
  note [format "u_detector.%s increments on %s = %d, driven by %s (%s) with %d loads" $counter \
    [plain_name $increment($counter)] $active [$driver getName] [[$driver getMaster] getName] \
    [expr {[llength [$increment($counter) getITerms]] - 1}]]
}

# REVISION CELL
set revision_tie [$block findInst u_reg_port.u_revision0.u_tie]
if {$revision_tie eq "NULL" || [[$revision_tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
  error "eco1: no tie cell u_reg_port.u_revision0.u_tie"
}
set revision_net [[$revision_tie findITerm LO] getNet]
set revision_high [[$revision_tie findITerm HI] getNet]
if {$revision_net eq "NULL"} {
  error "eco1: the LO pin of [$revision_tie getName] drives no net"
}
if {$revision_high ne "NULL" && [llength [$revision_high getITerms]] > 1} {
  error "eco1: the HI pin of [$revision_tie getName] already drives [plain_name $revision_high]"
}

# The router must find a way into HI past the base's wires, since a wire in its way would have to move. A
# routing obstruction that kept the pin clear in the base is removed.
if {"[$revision_tie getName]/HI" in $unreachable} {
  error "eco1: the router finds no way into [$revision_tie getName]/HI past the base's wires"
}
set high_box [[$revision_tie findITerm HI] getBBox]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] < [$high_box xMax] && [$box xMax] > [$high_box xMin] && [$box yMin] < [$high_box yMax] &&
      [$box yMax] > [$high_box yMin]} {
    note "obstruction on [[$box getTechLayer] getName] over [$revision_tie getName]/HI removed"
    odb::dbObstruction_destroy $obstruction
  }
}

# ALL-ONES DETECT
# Each half of a counter, eight neighbouring registers, takes one cluster: two nand4 on four outputs each, a
# nor2 that flags the half as all ones, and a buffer for the wire to the gate. The weak nand4 and nor2 so drive
# wires within their cluster only. Without the buffer a nor2 reached 1.0 ns of slew at ss over 200 um, against
# the SDC's 0.75 ns.
set requests {}
foreach counter $counters {
  set registers $increment($counter,registers)
  set order [lsort -integer -index 1 [lmap flop $registers bit [lsearch -all $registers *] {
    list $bit [[$flop getBBox] xCenter]
  }]]
  foreach half {0 1} {
    set bits [lmap item [lrange $order [expr {8 * $half}] [expr {8 * $half + 7}]] { lindex $item 0 }]
    set increment($counter,half$half) $bits
    lappend requests [list [centre_of [lmap bit $bits { lindex $registers $bit }]] \
      "$counter bits [join [lsort -integer $bits] {, }]"]
  }
}
foreach cells [take_cells {nand4_1 2 nor2_2 1 buf_2 1} $requests] request $requests {
  lassign [lindex $request 1] counter
  set half [llength [array names increment $counter,full_half*]]
  set bits $increment($counter,half$half)
  set groups {}
  foreach nand [dict get $cells nand4_1] group {0 1} {
    set inputs {}
    foreach pin {A B C D} bit [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
      lappend inputs $pin [lindex $increment($counter,outputs) $bit]
    }
    lappend groups [wire_spare $nand $inputs eco1_${counter}_group[expr {2 * $half + $group}]_not_full]
  }
  set full [wire_spare [dict get $cells nor2_2] [list A [lindex $groups 0] B [lindex $groups 1]] \
    eco1_${counter}_half${half}_full]
  set increment($counter,full_half$half) [wire_spare [dict get $cells buf_2] [list A $full] \
    eco1_${counter}_half${half}_full_buffered]
}

# INCREMENT GATE
# Two nand2 and an inverter from a cluster beside the increment net's pins hold it at its idle value while both
# halves are full: the first nand2 joins the halves, the second gates the increment. An increment active high
# is inverted after the gate, one active low ahead of it, so that a strong cell drives the registers' loads in
# either case. The loads move to the gated net, and the old net keeps its driver.
set requests {}
foreach counter $counters {
  set old $increment($counter)
  set driver [driver_of $old]
  set loads [lmap iterm [$old getITerms] { if {$iterm eq $driver} continue; set iterm }]
  set increment($counter,loads) $loads
  set point [centre_of [list [$driver getInst] {*}[lmap iterm $loads { $iterm getInst }]]]
  lappend requests [list $point "$counter increment"]
}
foreach counter $counters cells [take_cells {nand2_2 2 inv_2 1} $requests] {
  set old $increment($counter)
  lassign [dict get $cells nand2_2] join gate
  set full_n [wire_spare $join [list A $increment($counter,full_half0) B $increment($counter,full_half1)] \
    eco1_${counter}_full_n]
  if {$increment($counter,active)} {
    set gated_n [wire_spare $gate [list A $old B $full_n] eco1_${counter}_gated_n]
    set gated [wire_spare [dict get $cells inv_2] [list A $gated_n] eco1_${counter}_gated]
  } else {
    set enable [wire_spare [dict get $cells inv_2] [list A $old] eco1_${counter}_enable]
    set gated [wire_spare $gate [list A $enable B $full_n] eco1_${counter}_gated_n]
  }
  foreach iterm $increment($counter,loads) {
    move_pin $iterm $gated
  }
}

# REVISION BIT
# The bit's net moves from LO to HI. An open net on HI changes place with it, so that no net is added or lost.
move_pin [$revision_tie findITerm HI] $revision_net
if {$revision_high ne "NULL"} {
  move_pin [$revision_tie findITerm LO] $revision_high
} else {
  [$revision_tie findITerm LO] disconnect
}
note "[plain_name $revision_net] moved from LO to HI of [$revision_tie getName]"

# PATCHED DATABASE
# Only the nets whose pins changed lose their wires: the increment nets, the counter outputs, the new nets, the
# revision bit and the tie nets that the spares left. They are routed in a session of their own, in which every
# other net is held as special wiring. Routed in place instead, they moved the wires of one to five other nets
# in trials.
set touched {}
foreach net [$block getNets] {
  if {![info exists pins_before([$net getName])] || $pins_before([$net getName]) ne [pin_list $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[llength $touched] nets to route: [lsort [lmap net $touched { plain_name $net }]]"

set moved {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![info exists cell_before([$inst getName])] || $cell_before([$inst getName]) ne $now} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] || [array size cell_before] != [llength [$block getInsts]]} {
  error "eco1: cells changed: [lrange $moved 0 9]"
}

write_db $::env(PATCHED_DB)
write_def $::env(PATCHED_DEF)
set channel [open $::env(TOUCHED_NETS) w]
puts $channel [join [lsort [lmap net $touched { $net getName }]] \n]
close $channel
set channel [open $::env(RECORD) w]
puts $channel [join $record \n]
close $channel
