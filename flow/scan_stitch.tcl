set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# A flop belongs to the clock pin that reaches its CLK through the multiplexers, the early clock, buffers and
# clock gates.
proc scan_domain_flops {port_name} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  array set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Greedy nearest-neighbour tour from a start point. Points are {inst x y} in database units, and a grid of
# buckets keeps each search local.
proc scan_order {points start_x start_y bucket} {
  array set grid {}
  set index 0
  foreach point $points {
    lassign $point inst x y
    lappend grid([expr {$x / $bucket}],[expr {$y / $bucket}]) $index
    incr index
  }
  set order {}
  set x $start_x
  set y $start_y
  for {set remaining [llength $points]} {$remaining > 0} {incr remaining -1} {
    set center_x [expr {$x / $bucket}]
    set center_y [expr {$y / $bucket}]
    set best {}
    for {set ring 0} {$best eq "" || ($ring - 1) * $bucket <= $best_distance} {incr ring} {
      set keys {}
      for {set step [expr {-$ring}]} {$step <= $ring} {incr step} {
        lappend keys [expr {$center_x + $step}],[expr {$center_y - $ring}] \
          [expr {$center_x + $step}],[expr {$center_y + $ring}]
        if {abs($step) < $ring} {
          lappend keys [expr {$center_x - $ring}],[expr {$center_y + $step}] \
            [expr {$center_x + $ring}],[expr {$center_y + $step}]
        }
      }
      foreach key [lsort -unique $keys] {
        if {![info exists grid($key)]} continue
        foreach candidate $grid($key) {
          lassign [lindex $points $candidate] inst point_x point_y
          set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_key $key
            set best_distance $distance
          }
        }
      }
    }
    set grid($best_key) [lsearch -all -inline -not -exact $grid($best_key) $best]
    if {![llength $grid($best_key)]} {
      unset grid($best_key)
    }
    lassign [lindex $points $best] inst x y
    lappend order $inst
  }
  return $order
}

# DOMAINS
# Chains 0 to 3 hold lanes 0 to 3 and chains 4 to 11 the core domain, gated flops included.
set chain_flops {}
set chain_domains {}
array unset domain_of
foreach port {lane_clk0 lane_clk1 lane_clk2 lane_clk3 core_clk} {
  set flops [scan_domain_flops $port]
  foreach inst $flops {
    if {[info exists domain_of([$inst getName])]} {
      error "[$inst getName] is clocked by both $domain_of([$inst getName]) and $port"
    }
    set domain_of([$inst getName]) $port
  }
  if {$port ne "core_clk"} {
    lappend chain_flops $flops
    lappend chain_domains $port
    continue
  }

  # Core flops are cut into eight slices of equal count from west to east.
  set sorted [lsort -integer -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [$box xCenter] [$box yCenter]
  }]]
  set count [llength $sorted]
  for {set slice 0} {$slice < 8} {incr slice} {
    set first [expr {$slice * $count / 8}]
    set last [expr {($slice + 1) * $count / 8 - 1}]
    lappend chain_flops [lmap point [lrange $sorted $first $last] { lindex $point 0 }]
    lappend chain_domains $port
  }
}

# CHAIN ORDER
# Each chain is a tour from its scan pins, taken backwards, so that it ends on the flop nearest scan_out. The
# last flop's output to scan_out is the one path of a chain that functional mode times, on half a core cycle,
# while scan_in to the far flop's SCD counts in shift mode alone. A chain must not end on a synchronizer's first
# stage, which would put a metastable flop on scan_out, so the last other flop moves to the end.
set bucket [expr {20 * $dbu}]
set chains {}
foreach flops $chain_flops {
  set chain [llength $chains]
  set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  set points [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [$box xCenter] [$box yCenter]
  }]
  set order [lreverse [scan_order $points [$pin_box xCenter] [$pin_box yCenter] $bucket]]
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match *.stage1* [[lindex $order $position] getName]]} break
  }
  if {$position < 0} {
    error "chain $chain holds only first synchronizer stages"
  }
  set order [list {*}[lreplace $order $position $position] [lindex $order $position]]
  lappend chains $order
}

# STITCHING
# scan_in drives the first SCD through a new buffer beside that flop, each Q the next SCD, and the last Q drives
# scan_out through a new buffer beside the last flop, in place of the tie cell that held the port low. The RTL
# reads no scan_in, so the port buffering before placement leaves those ports bare, and a first flop near its pin
# would meet the port with no buffer between.
set tie_net [$block findNet scan_data_tie_out]
$tie_net setDoNotTouch 0
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm X] connect $previous
  set first_box [[lindex $order 0] getBBox]
  $input_buffer setLocation [$first_box xMin] [$first_box yMin]
  $input_buffer setPlacementStatus PLACED
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
      $output connect $previous
    }
    incr position
  }

  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [scan_driver $port_net]
  if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a tie cell"
  }
  set tie [$driver getInst]
  $driver disconnect
  set tie_used 0
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set tie_used 1
    }
  }
  if {!$tie_used} {
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set last_box [[lindex $order end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}

# SCAN DATA TIE
if {[llength [$tie_net getITerms]] != 1} {
  error "[expr {[llength [$tie_net getITerms]] - 1}] scan flops are on no chain"
}
odb::dbInst_destroy [$block findInst scan_data_tie]
odb::dbNet_destroy $tie_net

# CHAIN LIST
# The scan shift simulation reads the lengths from this file.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set domain [lindex $chain_domains $chain]
  puts $chain_file "chain $chain length [llength $order] clock $domain"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  utl::report "scan chain $chain: [llength $order] flops on $domain"
}
close $chain_file
