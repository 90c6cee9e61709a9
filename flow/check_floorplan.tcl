foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checks 0
set failures 0

proc verdict {name passed detail} {
  global checks failures
  incr checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc port_box {name} {
  [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox
}

# Single-input cells that a chain or a buffer tree may pass: buffers, inverters and delay cells.
proc is_repeater {inst} {
  regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} \
    [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# The window is the configuration's, from its outline file. The release core is sized for 46% at the
# floorplan, and scan flops, the early clock and repair add about two points by the end of placement; the
# compact core starts at about 54.5%, which its area cap forces. A core much fuller or emptier than its
# window no longer matches the netlist.
# Decap counts with the fill, not with the cells: it is CLASS CORE in the LEF, not a spacer, and has supply pins
# alone, like the taps, which do count.
source $::env(OUTLINE)
lassign $outline(utilization) lowest highest
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master getType] eq "CORE" && ![llength [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%% (%g to %g%% after placement, outline %s)" $utilization $lowest $highest $outline(name)]

# KEEP-OUTS
# Macros keep 30 um to the core edge and 60 um channels between them, because their pins lie on all four
# sides, and half a micron is allowed for site rounding. The rows stop about 10 um short of each macro, which
# keeps cells off its pins: no standard cell may stand within 5 um of one.
set tolerance 0.5
set misses {}
foreach macro $macros {
  set box [$macro getBBox]
  set gaps [list [microns [expr {[$box xMin] - [$core xMin]}]] [microns [expr {[$core xMax] - [$box xMax]}]] \
    [microns [expr {[$box yMin] - [$core yMin]}]] [microns [expr {[$core yMax] - [$box yMax]}]]]
  if {[lindex [lsort -real $gaps] 0] < 30.0 - $tolerance} {
    lappend misses "[$macro getName] [format %.1f [lindex [lsort -real $gaps] 0]] um from the core edge"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$macro getName]] <= 0} continue
    set other_box [$other getBBox]
    set gap_x [microns [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
    set gap_y [microns [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
    if {max($gap_x, $gap_y) < 60.0 - $tolerance} {
      lappend misses "[$macro getName] and [$other getName] [format %.1f [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}
set ring [expr {round(5.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $ring && [$box xMin] < [$macro_box xMax] + $ring &&
        [$box yMax] > [$macro_box yMin] - $ring && [$box yMin] < [$macro_box yMax] + $ring} {
      lappend misses "[$inst getName] within 5 um of [$macro getName]"
    }
  }
}
verdict keep-outs [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : \
  "edge gaps, channels and macro rings clear"}]

# PIN SIDES
# Lanes on the west edge, lane 0 southmost. Frame and register ports on the east edge. Clock, reset and scan
# pins on the south edge within the west tenth of the die.
set misses {}
set previous_top {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom {}
  set top {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^lane_(clk|rst_n|data|valid|marker)${lane}(\\\[|$)" [$bterm getName]]} continue
    set box [port_box [$bterm getName]]
    if {[$box xMin] != [$die xMin]} {
      lappend misses "[$bterm getName] not on the west edge"
    }
    set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
    set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
  }
  if {$bottom eq ""} {
    lappend misses "no pins of lane $lane"
  } elseif {$previous_top ne "" && $bottom <= $previous_top} {
    lappend misses "lane $lane not north of lane [expr {$lane - 1}]"
  }
  set previous_top $top
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [port_box $name]
  if {[regexp {^(frame|reg)_} $name] && [$box xMax] != [$die xMax]} {
    lappend misses "$name not on the east edge"
  }
  if {[regexp {^(core_clk|core_rst_n|scan_)} $name] &&
      ([$box yMin] != [$die yMin] || [$box xMax] > [$die xMin] + [$die dx] / 10)} {
    lappend misses "$name not on the south edge at the south-west corner"
  }
}
verdict pins [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : \
  "lanes west in order, frame and register east, clock, reset and scan south-west"}]

# MACRO ORIENTATION
# R0 along the south edge and MX along the north edge, so that the read ports face the band. The soft-bit
# memory inside the band is MX as well, and no macro may turn its met4 supply stripes.
set soft_memory u_demodulator.u_soft_memory.u_macro
set misses {}
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {[$macro getName] eq $soft_memory || [$box yMax] > [$core yMax] - 100 * $dbu} {
    set wanted MX
  } elseif {[$box yMin] < [$core yMin] + 100 * $dbu} {
    set wanted R0
  } else {
    set wanted {R0 MX}
  }
  if {$orient ni $wanted} {
    lappend misses "[$macro getName] is $orient, not [join $wanted { or }]"
  }
}
if {[$block findInst $soft_memory] eq "NULL"} {
  lappend misses "no $soft_memory"
}
verdict orientation [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $misses "; "] : \
  "[llength $macros] macros, south row R0, north row and soft-bit memory MX"}]

# CLOCK DOMAINS
# Every flop is given the clock pin that reaches its CLK through multiplexers, clock cells and gates.
array set domain_of {}
foreach port {lane_clk0 lane_clk1 lane_clk2 lane_clk3 core_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  array unset seen
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend domain_of([$inst getName]) $port
        }
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SCD and Q, with buffers or inverter pairs between. Chains 0
# to 3 stay in lanes 0 to 3 and chains 4 to 11 in the core domain, and no chain ends on a synchronizer's first
# stage.
proc scan_next {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        set invert [string match *inv* [[$inst getMaster] getName]]
        lappend nets [list [output_net $inst] [expr {$inverted ^ $invert}]]
      }
    }
  }
  return $found
}

set misses {}
set lengths {}
set chained 0
for {set chain 0} {$chain < 12} {incr chain} {
  set wanted [expr {$chain < 4 ? "lane_clk$chain" : "core_clk"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last {}
  while 1 {
    set found [scan_next $net]
    if {[llength $found] != 1} {
      lappend misses "chain $chain splits or stops after [expr {$length ? $last : {scan_in}}]"
      break
    }
    lassign [lindex $found 0] kind object inverted
    if {$inverted} {
      lappend misses "chain $chain inverts before [expr {$kind eq {port} ? $object : [$object getName]}]"
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend misses "chain $chain ends at $object"
      }
      break
    }
    set name [$object getName]
    set domain [expr {[info exists domain_of($name)] ? $domain_of($name) : "no clock"}]
    if {$domain ne $wanted} {
      lappend misses "chain $chain holds $name on $domain"
    }
    incr length
    set last $name
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      lappend misses "chain $chain stops at $name"
      break
    }
  }
  if {[string match *.stage1* $last]} {
    lappend misses "chain $chain ends on the first synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
# The spare flops are on no chain and their SCE is tied low, so they are left out of this count and of the
# scan enable's below.
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  lappend misses "$chained of $flops scan flops on the chains"
}
verdict chains [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : \
  "lengths [join $lengths {, }]"}]

# SCAN ENABLE
# scan_en reaches every SCE pin, not inverted, through a buffer tree.
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set reached 0
set widest 0
set misses {}
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr reached
      if {$inverted} {
        lappend misses "[$inst getName] gets scan_en inverted"
      }
    } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      set invert [string match *inv* [[$inst getMaster] getName]]
      lappend nets [list [output_net $inst] [expr {$inverted ^ $invert}]]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$reached != $flops} {
  lappend misses "$reached of $flops SCE pins reached"
}
if {$widest > 64} {
  lappend misses "a net of the tree drives $widest pins"
}
verdict scan_enable [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : \
  "$reached SCE pins, at most $widest loads a net"}]

# ROUTING LAYERS
# Signals route on met1 to met4, in the flow's settings and in any wiring already in the layout.
set config [read [open $::env(FLOW_CONFIG)]]
set minimum [expr {[regexp {MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> layer] ? $layer : "unset"}]
set maximum [expr {[regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> layer] ? $layer : "unset"}]
set misses {}
if {$minimum ne "met1" || $maximum ne "met4"} {
  lappend misses "the flow routes signals on $minimum to $maximum"
}
set def_text [read [open $::env(DEF)]]
set signal_nets [string range $def_text [string first "\nNETS " $def_text] end]
if {[regexp {(ROUTED|NEW) met5 } $signal_nets]} {
  lappend misses "signal wiring on met5"
}
verdict routing_layers [expr {[llength $misses] == 0}] \
  [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "signals on $minimum to $maximum"}]

if {$failures} {
  puts "floorplan check: $failures of $checks checks failed"
  exit 1
}
puts "floorplan check: all $checks checks passed"
