set flow_dir [file dirname [info script]]
source $flow_dir/padding.tcl

# LEAF CLOCK GATES
source $flow_dir/clock_gates.tcl

# SCAN CLOCK
# scan_clk runs from its pin at the south-west corner to the five clock multiplexers, over about 1,600 um. Repair
# leaves a clock net alone, so a clock buffer at the pin drives it.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] scan_clock_buffer]
set scan_tree_net [odb::dbNet_create $block scan_clock_buffer_out]
$scan_tree_net setSigType CLOCK
foreach iterm [$scan_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $scan_tree_net
    $load setDoNotTouch $held
  }
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm X] connect $scan_tree_net
set scan_pin_box [[lindex [$scan_port getBPins] 0] getBBox]
free_site_place $scan_buffer [expr {double([$scan_pin_box xCenter]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([$scan_pin_box yCenter]) / [$block getDbUnitsPerMicron]}] PLACED

# ENABLE FANOUT
# Each enable and each scan_en branch now reaches every copy of its gate, so those nets are buffered here. All
# other nets are held for this repair, which would otherwise rebuild the reset tree too. The new buffers go to
# legal sites with the local clock trees.
set block [ord::get_db_block]
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    dict set enable_nets [[$inst findITerm GATE] getNet] 1
    dict set enable_nets [[$inst findITerm SCE] getNet] 1
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $enable_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}

# Timing repair later could copy or rebuild the logic ahead of some gate copies and not others, so the enable
# and test enable nets, with the buffers that now drive them, are kept as they are.
set kept {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  foreach pin {GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL" && ![dict exists $kept [$net getName]]} {
      dict set kept [$net getName] 1
      $net setDoNotTouch 1
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} break
      $driver setDoNotTouch 1
      set net [[$driver findITerm A] getNet]
    }
  }
}

# CORE CLOCK TAPS
# The sinks were put on their nearest tap after global placement. Detailed placement has moved them since, and
# the gate copies are new, so every sink goes to its nearest tap again. The count of moved flops is reported.
array unset placed_tap
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [$sink findITerm SCD] ne "NULL"} {
        set placed_tap([$sink getName]) [[$iterm getNet] getName]
      }
    }
  }
}
source $flow_dir/clock_taps.tcl
set moved 0
foreach {sink tap} [array get placed_tap] {
  set iterm [[$block findInst $sink] findITerm CLK]
  if {$iterm eq "NULL"} continue
  if {[[$iterm getNet] getName] ne $tap} {
    incr moved
  }
}
utl::report "clock taps: $moved of [array size placed_tap] flops moved to another tap since global placement"

# LOCAL CORE CLOCK TREES
source $flow_dir/clock_local.tcl

# LANE CLOCK TREES
# The tree builder makes only the lane trees, below each lane clock multiplexer. It rebuilds whatever clock
# buffers it finds below a net that it is given, and it does not balance trees below different nets against
# each other, so the core clock keeps the local trees built above.
set clock_nets {}
foreach lane {0 1 2 3} {
  set net [[$block findBTerm lane_clk$lane] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
    if {[llength $loads] != 1} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend clock_nets [$net getName]
}
set tree_args [list -clk_nets $clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 60]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend tree_args {*}$::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) $tree_args
