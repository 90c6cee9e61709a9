# NET ENTRIES
# The NETS section of a DEF by net name, each entry as written.
proc read_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "eco1 splice: no NETS section in $file"
  }
  set entries [dict create]
  set name {}
  foreach line [split [string range $text [string first "\n" $text [expr {$start + 1}]] $end] \n] {
    if {[regexp {^\s*- (\S+)} $line -> first]} {
      set name $first
      dict set entries $name $line
    } elseif {$name ne {} && [string trim $line] ne {}} {
      dict append entries $name "\n$line"
    }
  }
  return $entries
}

# PATCHED DATABASE
# The database with the ECO's netlist and without the touched nets' wires.
read_db $::env(PATCHED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $channel]] \n]
close $channel
set routed [read_nets $::env(ROUTED_DEF)]

# WIRES FROM THE ROUTER
# Each touched net's wiring is encoded from the router's DEF as the DEF reader would: every ROUTED or NEW
# statement a path of its own, with its points, vias and patches. Any other keyword stops the ECO.
set encoder [odb::new_dbWireEncoder]
foreach name $touched {
  set net [$block findNet $name]
  set entry [dict get $routed $name]
  set start [string first "+ ROUTED " $entry]
  if {$start < 0} continue
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set text [string trimright [string trim [string range $entry [expr {$start + 9}] end]] " ;"]
  foreach path [split [regsub -all {\s+NEW\s+} $text "\n"] \n] {
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $path]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "eco1 splice: unknown layer in $name: $path"
    }
    $encoder newPath $layer ROUTED
    set x {}
    set y {}
    for {set index 1} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {[string index $token 0] eq "("} {
        lassign [string trim $token "() "] point_x point_y extension
        set x [expr {$point_x eq "*" ? $x : $point_x}]
        set y [expr {$point_y eq "*" ? $y : $point_y}]
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[string trim [lindex $tokens [incr index]] "() "]
      } elseif {[$tech findVia $token] ne "NULL"} {
        $encoder addTechVia [$tech findVia $token]
      } elseif {[$block findVia $token] ne "NULL"} {
        $encoder addVia [$block findVia $token]
      } else {
        error "eco1 splice: cannot encode '$token' in $name: $path"
      }
    }
  }
  $encoder end
}

# CHECK
# Written again as DEF, each touched net must read as the router wrote it, and every other net as in the base's
# DEF.
write_def $::env(ECO_DEF)
set final [read_nets $::env(ECO_DEF)]
set base [read_nets $::env(BASE_DEF)]
set misses {}
set changed {}
dict for {name entry} $final {
  if {$name in $touched} {
    if {$entry ne [dict get $routed $name]} {
      lappend misses "$name differs from the router's wiring"
    }
  } elseif {![dict exists $base $name] || [dict get $base $name] ne $entry} {
    lappend misses "$name differs from the base"
  }
  if {![dict exists $base $name] || [dict get $base $name] ne $entry} {
    lappend changed $name
  }
}
set violations [check_antennas -report_file $::env(REPORT_DIR)/eco1_antennas.log]
set channel [open $::env(RECORD) a]
puts $channel "[llength $changed] nets differ from the base's DEF, [llength $misses] of them not as expected"
puts $channel "$violations antenna violations"
close $channel
if {[llength $misses]} {
  error "eco1 splice: [llength $misses] nets are not as expected: [lrange $misses 0 4]"
}
if {$violations} {
  error "eco1 splice: $violations antenna violations"
}
write_db $::env(OUTPUT_DB)
