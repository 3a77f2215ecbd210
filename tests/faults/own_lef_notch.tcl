lassign [concat $argv build/views/pbg.lef] lef_path
set grid 0.054
set pins {lane2_data[0] lane2_data[1]}

set reader [open $lef_path]
set text [read $reader]
close $reader

# OUTLINE
if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} {
  error "no SIZE in $lef_path"
}
set overlap [string first "    LAYER OVERLAP ;" $text]
if {$overlap < 0} {
  error "no OVERLAP outline in $lef_path"
}
set start [string first "POLYGON" $text $overlap]
set end [string first ";" $text $start]
set points [lrange [string range $text $start $end-1] 1 end]
set notch_x ""
set notch_y ""
foreach {x y} $points {
  if {$x > 0 && $x < $width} {
    set notch_x $x
  }
  if {$y > 0 && $y < $height} {
    set notch_y $y
  }
}
if {$notch_x eq "" || $notch_y eq ""} {
  error "the OVERLAP polygon has no notch: $points"
}

# NARROWER NOTCH
# The inner corner moves east by a tenth of the notch width.
set step [expr {$grid * round(0.1 * ($width - $notch_x) / $grid)}]
set narrowed [format %.3f [expr {$notch_x + $step}]]
set polygon {}
foreach {x y} $points {
  if {$x == $notch_x} {
    set x $narrowed
  }
  lappend polygon $x $y
}
set text [string replace $text $start $end "POLYGON [join $polygon] ;"]

# OBSTRUCTION IN THE NOTCH
# A square of M4 at the middle of the notch, ahead of the OVERLAP layer, which stays the last.
set middle_x [expr {($notch_x + $width) / 2}]
set middle_y [expr {($notch_y + $height) / 2}]
set square [format "    LAYER M4 ;\n      RECT %.3f %.3f %.3f %.3f ;\n" \
  [expr {$middle_x - 0.5}] [expr {$middle_y - 0.5}] [expr {$middle_x + 0.5}] [expr {$middle_y + 0.5}]]
set text "[string range $text 0 $overlap-1]$square[string range $text $overlap end]"

# TWO LANE PINS SWAPPED
set shapes {}
foreach pin $pins {
  set start [string first "  PIN $pin\n" $text]
  if {$start < 0} {
    error "no pin $pin in $lef_path"
  }
  set first [string first " RECT " $text $start]
  set last [string first ";" $text $first]
  if {$first < 0 || $first > [string first "  END $pin\n" $text $start]} {
    error "no shape for $pin"
  }
  lappend shapes [list $first $last]
}
lassign [lsort -integer -index 0 $shapes] first second
set first_text [string range $text {*}$first]
set second_text [string range $text {*}$second]
set text [string replace $text {*}$second $first_text]
set text [string replace $text {*}$first $second_text]

set writer [open $lef_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $lef_path.new $lef_path
puts "notch corner moved from $notch_x to $narrowed, M4 square at [format {%.3f %.3f} $middle_x $middle_y], [join $pins { and }] swapped"
