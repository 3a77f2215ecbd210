lassign [concat $argv {build/flow/results/asap7/pbg/base/6_final.v build/flow/scan_chains.txt}] netlist_path chains_path

proc instance_range {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  return [list $start [string first ";" $text $start]]
}

proc scan_input {text range} {
  if {![regexp {\.SI\(([^()]*)\)} [string range $text {*}$range] -> net]} {
    error "no scan input at [string range $text [lindex $range 0] [expr {[lindex $range 0] + 80}]]"
  }
  return $net
}

# CHAIN 0 FROM THE LIST
set flops {}
set chain ""
set reader [open $chains_path]
while {[gets $reader line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain eq "0" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend flops $name
  }
}
close $reader
if {[llength $flops] < 12} {
  error "chain 0 of $chains_path lists [llength $flops] flops"
}

# BYPASS THE TENTH FLOP
# The eleventh flop takes the tenth one's scan input, so the tenth drops out of the chain.
set reader [open $netlist_path]
set text [read $reader]
close $reader
set skipped [lindex $flops 9]
set next [lindex $flops 10]
set bypass [scan_input $text [instance_range $text $skipped]]
lassign [instance_range $text $next] start end
set statement [string range $text $start $end]
if {[regsub {\.SI\([^()]*\)} $statement ".SI($bypass)" changed] != 1} {
  error "can't rewire the scan input of $next"
}
set text [string replace $text $start $end $changed]

set writer [open $netlist_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $netlist_path.new $netlist_path
puts "$skipped skipped: $next takes its scan input from $bypass"
