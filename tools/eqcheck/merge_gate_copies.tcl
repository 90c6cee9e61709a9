# eqcheck finds no partner for a copy of a clock gate when registers are free ("registers without partner
# (clock gates)"), and its join of register copies takes plain flip-flops only. The netlist for the check
# therefore hangs the registers of every leaf copy back on the gate that it copies. A copy must be the same
# kind of gate, take GATE and SCE from the sources of its original (behind buffers and inverter pairs), and take
# its clock from a core clock tap through clock buffers alone, or the script stops.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    if {![regexp {__(clk)?(buf|dlybuf)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The driver of a net behind any buffers and inverters that repair put in, an instance pin or a port, with the
# number of inversions on the way.
proc signal_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {1} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list [lmap bterm [$net getBTerms] { $bterm getName }] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      incr inversions
    } elseif {![regexp {__(clk)?buf_} $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# CHECK AND MERGE
set merged 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_leaf_[0-9]+$} [$copy getName] -> original_name]} continue
  if {![string match *sdlclkp* [[$copy getMaster] getName]]} continue
  set original [$block findInst $original_name]
  if {$original eq "NULL" || ![string match *sdlclkp* [[$original getMaster] getName]]} {
    error "[$copy getName]: no clock gate $original_name"
  }
  foreach pin {GATE SCE} {
    if {[signal_source [$copy findITerm $pin]] ne [signal_source [$original findITerm $pin]]} {
      error "[$copy getName]: $pin has another source than on $original_name"
    }
  }
  foreach gate [list $copy $original] {
    if {[clock_source [$gate findITerm CLK]] eq ""} {
      error "[$gate getName]: CLK does not come from a core clock tap through clock buffers"
    }
  }
  set copy_net [[$copy findITerm GCLK] getNet]
  set original_net [[$original findITerm GCLK] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $original_net
    }
  }
  $copy setDoNotTouch 0
  foreach iterm [$copy getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
  incr merged
}
if {!$merged} {
  error "no clock gate copies found"
}
puts "clock gate copies merged into their originals: $merged"

# NETLIST
write_verilog $::env(NETLIST)
