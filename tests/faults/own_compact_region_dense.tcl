set def_path build/flow/results/asap7/pbg/compact/2_floorplan.def
set region chain0

set reader [open $def_path]
set text [read $reader]
close $reader

# HALVED REGION
# Every box of chain 0's region keeps its lower half. The chain's own cells then fill the region
# past 60% without its macros, whichever of them the boxes still cover.
set start [string first "\n    - $region (" $text [string first "\nREGIONS " $text]]
if {$start < 0} {
  error "no region $region in $def_path"
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
set rest ""
regexp {(\+[^;]*)?;$} $statement -> rest
set boxes {}
foreach {first x0 y0 second x1 y1} [regexp -all -inline {\( (-?\d+) (-?\d+) \)} $statement] {
  lappend boxes "( $x0 $y0 ) ( $x1 [expr {$y0 + ($y1 - $y0) / 2}] )"
}
if {[llength $boxes] == 0} {
  error "region $region has no boxes"
}
set text [string replace $text $start $end "\n    - $region [join $boxes { }] [string trimleft "$rest ;"]"]

set writer [open $def_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $def_path.new $def_path
puts "region $region: [llength $boxes] boxes halved in height"
