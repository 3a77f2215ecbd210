set pads_path build/flow/results/asap7/pbg/compact/bump_pads.txt
set def_path build/flow/results/asap7/pbg/compact/2_floorplan.def

# NOTCH CORNER
# The outline's middle y is the notch's inner corner, above which the north arm lies.
set reader [open $def_path]
while {[gets $reader line] >= 0} {
  if {[regexp {UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[string match DIEAREA* $line]} {
    break
  }
}
close $reader
set ys [lsort -integer -unique [lmap {match y} [regexp -all -inline {\( -?\d+ (-?\d+) \)} $line] {set y}]]
if {[llength $ys] != 3} {
  error "the die of $def_path is no L: $line"
}
set notch_y [expr {double([lindex $ys 1]) / $units}]

# NORTH VSS PAD REMOVED
# The last VSS pad of the table in the north arm is left out.
set reader [open $pads_path]
set lines [split [string trimright [read $reader] "\n"] "\n"]
close $reader
set removed -1
for {set index [expr {[llength $lines] - 1}]} {$index > 0} {incr index -1} {
  lassign [lindex $lines $index] rail x y
  if {$rail eq "VSS" && $y > $notch_y} {
    set removed $index
    break
  }
}
if {$removed < 0} {
  error "no VSS pad above y = $notch_y in $pads_path"
}
set pad [lindex $lines $removed]
set lines [lreplace $lines $removed $removed]

set writer [open $pads_path.new w]
puts $writer [join $lines "\n"]
close $writer
file rename -force $pads_path.new $pads_path
puts "pad $pad removed from $pads_path"
