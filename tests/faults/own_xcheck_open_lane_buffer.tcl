lassign [concat $argv build/flow/results/asap7/pbg/base/6_final.v] netlist_path
set port {lane0_data[0]}

set reader [open $netlist_path]
set text [read $reader]
close $reader

# PORT BUFFER
# The cell that drives the lane bit loses its input net, which leaves the input floating.
set at [string first ".Y($port)" $text]
if {$at < 0} {
  error "no cell drives $port"
}
set start [expr {[string last ";" $text $at] + 1}]
set end [string first ";" $text $at]
set statement [string range $text $start $end]
if {[regsub {\.A\([^()]*\)} $statement ".A()" changed] != 1} {
  error "the driver of $port has no input A: [string trim $statement]"
}
set text [string replace $text $start $end $changed]

set writer [open $netlist_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $netlist_path.new $netlist_path
puts "input of the $port driver left open: [lindex [string trim $statement] 1]"
