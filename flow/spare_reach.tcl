# SPARE CLUSTER REACH
# A report, not a check: the distance from every register to the centre of its nearest spare cluster, on a
# placed or routed database. A cluster is the cells named spare_N_*; its centre is their mean position. The plan
# places clusters so that every register lies within about 150 um of one (section Spare cells and metal-only
# changes). Registers are the flops of the netlist; spare flops and clock gates are left out.
set reach_limit 150.0
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array set sum_x {}
array set sum_y {}
array set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    set sum_x($cluster) [expr {([info exists sum_x($cluster)] ? $sum_x($cluster) : 0) + [$box xCenter]}]
    set sum_y($cluster) [expr {([info exists sum_y($cluster)] ? $sum_y($cluster) : 0) + [$box yCenter]}]
    incr members($cluster)
  }
}
if {[array size members] == 0} {
  error "no spare cluster found in $::env(STAGE_DB)"
}
set centres {}
foreach cluster [array names members] {
  lappend centres [list $cluster [expr {double($sum_x($cluster)) / $members($cluster) / $dbu}] \
    [expr {double($sum_y($cluster)) / $members($cluster) / $dbu}]]
}

set distances {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![regexp {__(s?e?df|sdf|edf|dfx|dfr|dfs|dfb)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set nearest {}
  foreach centre $centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $cluster]
    }
  }
  lappend distances [list {*}$nearest [$inst getName]]
}
if {[llength $distances] == 0} {
  error "no register found in $::env(STAGE_DB)"
}
set distances [lsort -real -decreasing -index 0 $distances]
set over 0
foreach entry $distances {
  if {[lindex $entry 0] > $reach_limit} {
    incr over
  }
}

set report [open $::env(REPORT) w]
puts $report [format "spare reach: %d clusters, %d registers, farthest %.1f um, %d registers over %.0f um" \
  [llength $centres] [llength $distances] [lindex $distances 0 0] $over $reach_limit]
puts $report [format "%-10s %-10s %s" distance_um cluster register]
foreach entry [lrange $distances 0 [expr {max(9, $over - 1)}]] {
  lassign $entry distance cluster name
  puts $report [format "%-10.1f spare_%-4s %s" $distance $cluster $name]
}
close $report
