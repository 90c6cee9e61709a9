source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set tap_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A point that falls on a macro moves out to the nearest side of it, though never to the side away from the
# node that drives it, so that no arm has to run round the macro.
proc clock_clear_of_macros {x y from_x from_y macros core clearance} {
  lassign $core core_lx core_ly core_ux core_uy
  foreach box $macros {
    lassign $box macro_lx macro_ly macro_ux macro_uy
    set macro_lx [expr {$macro_lx - $clearance}]
    set macro_ly [expr {$macro_ly - $clearance}]
    set macro_ux [expr {$macro_ux + $clearance}]
    set macro_uy [expr {$macro_uy + $clearance}]
    if {$x <= $macro_lx || $x >= $macro_ux || $y <= $macro_ly || $y >= $macro_uy} continue
    set beside_x [expr {$from_y > $macro_ly && $from_y < $macro_uy}]
    set beside_y [expr {$from_x > $macro_lx && $from_x < $macro_ux}]
    set sides {}
    if {$macro_lx > $core_lx && !($beside_x && $from_x >= $macro_ux)} {
      lappend sides [list [expr {$x - $macro_lx}] $macro_lx $y]
    }
    if {$macro_ux < $core_ux && !($beside_x && $from_x <= $macro_lx)} {
      lappend sides [list [expr {$macro_ux - $x}] $macro_ux $y]
    }
    if {$macro_ly > $core_ly && !($beside_y && $from_y >= $macro_uy)} {
      lappend sides [list [expr {$y - $macro_ly}] $x $macro_ly]
    }
    if {$macro_uy < $core_uy && !($beside_y && $from_y <= $macro_ly)} {
      lappend sides [list [expr {$macro_uy - $y}] $x $macro_uy]
    }
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  list $x $y
}

# CORE AND MACROS
set core [$block getCoreArea]
set core_lx [clock_microns [$core xMin]]
set core_ly [clock_microns [$core yMin]]
set core_ux [clock_microns [$core xMax]]
set core_uy [clock_microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [clock_microns [$box xMin]] [clock_microns [$box yMin]] [clock_microns [$box xMax]] \
      [clock_microns [$box yMax]]]
  }
}

# LOGIC BAND
# The band is the strip between the macro rows along the south and north core edges. The soft-bit memory stands
# inside it at the east end.
set edge_reach 100.0
set band_ly $core_ly
set band_uy $core_uy
foreach box $macros {
  lassign $box macro_lx macro_ly macro_ux macro_uy
  if {$macro_ly < $core_ly + $edge_reach} {
    set band_ly [expr {max($band_ly, $macro_uy)}]
  }
  if {$macro_uy > $core_uy - $edge_reach} {
    set band_uy [expr {min($band_uy, $macro_ly)}]
  }
}
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($band_ly + $band_uy) / 2}]
set core_width [expr {$core_ux - $core_lx}]
set band_height [expr {$band_uy - $band_ly}]
utl::report [format "early clock: band %.1f to %.1f um, centre (%.1f, %.1f)" $band_ly $band_uy $center_x $center_y]

# CLOCK ROOT
# core_clk enters the functional NAND of the scan clock multiplexer, and the output NAND drives the core clock.
set clock_port [$block findBTerm core_clk]
set functional_nand [[lindex [clock_loads [$clock_port getNet]] 0] getInst]
set output_nand [[lindex [clock_loads [[$functional_nand findITerm Y] getNet]] 0] getInst]
set root_net [[$output_nand findITerm Y] getNet]
set multiplexer [list $functional_nand $output_nand]
foreach iterm [$output_nand getITerms] {
  set net [$iterm getNet]
  if {[$iterm getIoType] eq "INPUT" && $net ne [[$functional_nand findITerm Y] getNet]} {
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        lappend multiplexer [$driver getInst]
      }
    }
  }
}
foreach inst $multiplexer {
  if {![string match *nand2* [[$inst getMaster] getName]]} {
    error "core_clk does not reach a NAND-NAND multiplexer ([$inst getName])"
  }
}

# MULTIPLEXER
# The multiplexer stands at the core_clk pin, in the gap west of the first south-row macro.
free_site_map
set clock_pin_x [clock_microns [[[lindex [$clock_port getBPins] 0] getBBox] xCenter]]
foreach inst $multiplexer {
  free_site_place $inst $clock_pin_x $core_ly FIRM
}

# TRUNK
# Three inverters: north along the west edge to the band's centre line, then east in two equal steps.
set trunk_points [list [list $clock_pin_x $core_ly] [list $clock_pin_x $center_y] \
  [list [expr {($clock_pin_x + $center_x) / 2}] $center_y]]
set clock_cells $multiplexer
set clock_nets [list $root_net]
set driver_net $root_net
set index 1
foreach point $trunk_points {
  set inst [odb::dbInst_create $block $inverter clock_trunk_$index]
  free_site_place $inst {*}$point FIRM
  [$inst findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_${index}_out]
  [$inst findITerm Y] connect $driver_net
  lappend clock_cells $inst
  lappend clock_nets $driver_net
  incr index
}

# H-TREE
# Five inverter levels, then one buffer per tap: 32 taps in 8 columns and 4 rows, each in the middle of its
# share of the core width and band height. A level's inverters stand at its nodes and drive the arms out of them.
# Arms run east-west on met3 and north-south on met4. The branch below a node that had to leave a macro is
# built from its new place, so that its arms keep their lengths.
namespace eval :: [list source $::env(OUTLINE_TCL)]
set arms [lmap share $::outline(clock_arms) {
  lassign $share share_x share_y
  list [expr {$core_width * $share_x}] [expr {$band_height * $share_y}]
}]
# The outline may place the end of an arm itself, as {level index x y}: arms are counted from 1 at the
# centre and, within a level, from west to east and south to north in pairs below each node.
array unset placed_node
foreach node $::outline(clock_nodes) {
  lassign $node node_level node_index node_x node_y
  set placed_node($node_level,$node_index) [list $node_x $node_y]
}
if {(3 + [llength $arms]) % 2} {
  error "the core clock trunk and H-tree must invert an even number of times"
}
set clearance 15.0
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set tap_nets {}
set tap_cells {}

# Every level gets one inverter for each arm, so each drives one arm and the two inverters at its end. A shared
# inverter at the two longest levels would drive 0.2 to 0.4 pF and take over 0.4 ns, and the last level's arms
# also carry the tap drivers of the local trees.
set split_levels {1 2 3 4 5}
set level_nodes [list [list $center_x $center_y $driver_net]]
set level 0
foreach arm $arms {
  incr level
  lassign $arm arm_x arm_y
  set next_nodes {}
  set index 0
  foreach node $level_nodes {
    lassign $node node_x node_y input_net
    set outputs {}
    foreach side [expr {$level in $split_levels ? {-1 1} : {0}}] {
      set name clock_htree_${level}_$index
      set inst [odb::dbInst_create $block $inverter $name]
      free_site_place $inst $node_x $node_y FIRM
      [$inst findITerm A] connect $input_net
      set net [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $net
      lappend clock_cells $inst
      lappend clock_nets $net
      lappend outputs $net
      incr index
    }
    foreach side {-1 1} {
      set child_index [llength $next_nodes]
      if {[info exists placed_node($level,$child_index)]} {
        lassign $placed_node($level,$child_index) x y
        utl::report [format "early clock: the end of level %d arm %d placed by the outline at (%.1f, %.1f)" \
          $level $child_index $x $y]
        lappend next_nodes [list $x $y [lindex $outputs [expr {[llength $outputs] > 1 && $side > 0}]]]
        continue
      }
      set child_x [expr {$node_x + $side * $arm_x}]
      set child_y [expr {$node_y + $side * $arm_y}]
      lassign [clock_clear_of_macros $child_x $child_y $node_x $node_y $macros $core_box $clearance] x y
      if {$x != $child_x || $y != $child_y} {
        utl::report [format "early clock: a level %d node moved %.0f um off a macro to (%.0f, %.0f)" \
          [expr {$level + 1}] [expr {abs($x - $child_x) + abs($y - $child_y)}] $x $y]
      }
      lappend next_nodes [list $x $y [lindex $outputs [expr {[llength $outputs] > 1 && $side > 0}]]]
    }
  }
  set level_nodes $next_nodes
}

# TAPS
set index 0
foreach node $level_nodes {
  lassign $node x y input_net
  set inst [odb::dbInst_create $block $tap_buffer clock_tap_$index]
  free_site_place $inst $x $y FIRM
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block clock_tap_${index}_out]
  [$inst findITerm X] connect $net
  lappend clock_cells $inst
  lappend tap_nets $net
  lappend tap_cells $inst
  incr index
}

# TAP SPACING
# Each tap serves its own share of the band, so no two taps may stand within 50 um of each other, centre to
# centre. A branch folded onto its sibling by a macro's clearance would put two taps on one spot.
set tap_spacing 50.0
set tap_points {}
foreach inst $tap_cells {
  set box [$inst getBBox]
  lappend tap_points [list [$inst getName] [clock_microns [$box xCenter]] [clock_microns [$box yCenter]]]
}
set crowded {}
foreach first $tap_points {
  lassign $first first_name first_x first_y
  foreach second $tap_points {
    lassign $second second_name second_x second_y
    if {[string compare $second_name $first_name] <= 0} continue
    set distance [expr {hypot($second_x - $first_x, $second_y - $first_y)}]
    if {$distance < $tap_spacing} {
      lappend crowded [format "%s and %s %.1f um apart" $first_name $second_name $distance]
    }
  }
}
if {[llength $crowded]} {
  error "early clock: [llength $crowded] tap pairs within $tap_spacing um: [join [lrange $crowded 0 7] {; }]"
}
utl::report "early clock: [llength $tap_points] taps, no two within $tap_spacing um"

# ROUTING RULE AND PROTECTION
# Trunk and H-tree nets get double spacing on met3 and met4, at the layers' own width. At double width the
# first H-tree arm (822 um) carried 0.285 pF against 0.222 pF, while at single width its wire adds no more than
# 15 ps of delay. Repair and buffer removal leave the early clock alone. The tap outputs stay free for the tree
# builder, and the root until its sinks have moved.
create_ndr -name clock_trunk -width {li1:met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach net $tap_nets {
  $net setSigType CLOCK
}
foreach net $clock_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {$net ne $root_net} {
    $net setDoNotTouch 1
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
utl::report "early clock: [llength $clock_cells] cells and [llength $clock_nets] nets from [$root_net getName]"
