lassign [concat $argv build/flow/results/asap7/pbg/base/6_final.v] netlist_path

# TIE THE DELAY MEMORY ENABLES HIGH
# Without the hold in their wrappers the delay memories of every chain are enabled at all times, so
# their chip enable pins take a constant 1, as synthesis gives for the RTL without the hold.
set reader [open $netlist_path]
set text [read $reader]
close $reader

set count 0
set position 0
while {[regexp -indices -start $position {\n fakeram7_256x3[24] [^;]*;} $text range]} {
  lassign $range start end
  set statement [string range $text $start $end]
  if {[regsub {\.ce_in\([^()]*\)} $statement {.ce_in(1'b1)} changed] != 1} {
    error "no chip enable in [string range $statement 0 80]"
  }
  set text [string replace $text $start $end $changed]
  set position [expr {$start + [string length $changed]}]
  incr count
}
if {$count != 8} {
  error "found $count delay memories, expected 8"
}

set writer [open $netlist_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $netlist_path.new $netlist_path
puts "chip enable tied high on $count delay memories"
