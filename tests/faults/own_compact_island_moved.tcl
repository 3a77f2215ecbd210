set def_path build/flow/results/asap7/pbg/compact/3_place.def
set island spare06
set shift_y -30.0

set reader [open $def_path]
set text [read $reader]
close $reader
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  error "no units in $def_path"
}

# ISLAND MOVED
# Every cell of the top island in the west strip of the north arm moves 30 um south, into the
# strip beside the island below it, which leaves the arm's northwest corner without a spare.
set step [expr {int($shift_y * $units)}]
set pattern "\n    - (${island}_\\S+) (\\S+) \\+ (FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\) (\\w+) ;"
set moved 0
set result ""
set position 0
foreach {range name master status x y orient} [regexp -all -indices -inline $pattern $text] {
  lassign $range first last
  set line [format "\n    - %s %s + %s ( %d %d ) %s ;" [string range $text {*}$name] [string range $text {*}$master] \
    [string range $text {*}$status] [string range $text {*}$x] [expr {[string range $text {*}$y] + $step}] \
    [string range $text {*}$orient]]
  append result [string range $text $position [expr {$first - 1}]] $line
  set position [expr {$last + 1}]
  incr moved
}
append result [string range $text $position end]
if {$moved != 16} {
  error "island $island has $moved placed cells in $def_path, 16 expected"
}

set writer [open $def_path.new w]
puts -nonewline $writer $result
close $writer
file rename -force $def_path.new $def_path
puts "$moved cells of $island moved by $shift_y um in y"
