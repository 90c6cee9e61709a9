lassign $argv input output
set ports [lrange $argv 2 end]
if {$output eq ""} {
  puts stderr "usage: tclsh prepare_netlist.tcl INPUT.v OUTPUT.v \[OUTPUT_PORT...\]"
  exit 1
}

set file [open $input r]
set text [read $file]
close $file

if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
  puts stderr "$input: expected exactly one module"
  exit 1
}

# PORT LIST
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "$input: no module header"
  exit 1
}
lassign $list_range list_start list_end
set names [lmap name [split [string range $text $list_start $list_end] ,] { string trim $name }]
foreach port $ports {
  if {![regexp {^[A-Za-z_]\w*$} $port]} {
    puts stderr "$port: only plain port names are taken"
    exit 1
  }
  if {[lsearch -exact $names $port] < 0} {
    puts stderr "$input: no port $port"
    exit 1
  }
  set names [lsearch -all -inline -not -exact $names $port]
}
set text [string replace $text $list_start $list_end "\n    [join $names ",\n    "]"]

# PORT DECLARATIONS
# A removed output becomes a wire of the same range, so the cells that drove it keep their net. Where the
# netlist already declares that wire, the output line is simply dropped.
foreach port $ports {
  set range {(?:\[[^\]]*\]\s*)?}
  set output_line "(?n)^(\\s*)output(\\s+(?:wire\\s+)?$range)$port\\s*;\[^\\n\]*\\n"
  if {![regexp $output_line $text]} {
    puts stderr "$input: $port is not declared as an output"
    exit 1
  }
  if {[regexp "(?n)^\\s*wire\\s+$range$port\\s*;" $text]} {
    regsub $output_line $text {} text
  } else {
    regsub $output_line $text "\\1wire\\2$port;\n" text
  }
}

# UNCONNECTED INSTANCES
# Tap, fill and decap cells have only supply pins, which the netlist leaves out. They are removed here so
# that the checker can run without guessing and still stop at any other cell it cannot read.
set removed [regsub -all {(?n)^[ \t]*(?!module\M)[A-Za-z_][\w$]*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n} $text {} text]
# UNUSED SPARE CELLS
# A spare cell whose pins all sit on its cluster's tie nets feeds nothing, and its flops would read as registers
# without a partner. Such cells are removed, and then each tie cell that no remaining cell uses, with its nets.
# A spare that a metal-only change has wired in stays.
set statement {\n[ \t]*[A-Za-z_][\w$]*[ \t]+(spare_[0-9]+_\w+)[ \t]*\(([^;]*)\);}
set spares 0
set found {}
foreach {match name connections} [regexp -all -inline -indices $statement $text] {
  set found [linsert $found 0 [list $match [string range $text {*}$name] [string range $text {*}$connections]]]
}
foreach entry $found {
  lassign $entry match name connections
  set nets [lmap {pin net} [regexp -all -inline {\.\w+\(([^)]*)\)} $connections] { string trim $net }]
  if {[string match *_tie $name] || [llength [lsearch -all -not -regexp $nets {^spare_[0-9]+_(low|high)$}]]} continue
  set text [string replace $text {*}$match]
  incr spares
}
foreach {match name connections} [regexp -all -inline $statement $text] {
  if {![string match *_tie $name]} continue
  set nets [lmap {pin net} [regexp -all -inline {\.\w+\(([^)]*)\)} $connections] { string trim $net }]
  set used 0
  foreach net $nets {
    if {[regexp -all "\\(\[ \t\]*$net\[ \t\]*\\)" $text] > 1} {
      set used 1
    }
  }
  if {$used} continue
  set text [string map [list $match {}] $text]
  foreach net $nets {
    regsub "(?n)^\[ \t\]*wire\[ \t\]+$net;\[ \t\]*\n" $text {} text
  }
  incr spares
}
puts "$output: [llength $ports] output ports, $removed unconnected instances and $spares unused spare cells removed"

set file [open $output w]
puts -nonewline $file $text
close $file
