set def_path build/flow/results/asap7/pbg/compact/3_place.def

set reader [open $def_path]
set text [read $reader]
close $reader

# CHAIN 0 CELL IN CHAIN 1
# The first inverter of chain 0 takes the place of a chain 1 inverter of the same size, which is
# a legal place in the core but lies in chain 1's region.
set pattern {\n    - (u_chain0\.\S+) (INV\w+) \+ PLACED \( -?\d+ -?\d+ \) \w+ ;}
if {![regexp -indices $pattern $text range name_range master_range]} {
  error "no placed inverter of chain 0 in $def_path"
}
set name [string range $text {*}$name_range]
set master [string range $text {*}$master_range]
if {![regexp "\n    - (u_chain1\\.\\S+) $master \\+ PLACED \\( (-?\\d+) (-?\\d+) \\) (\\w+) ;" $text -> other x y orient]} {
  error "no placed $master of chain 1 in $def_path"
}
set text [string replace $text {*}$range "\n    - $name $master + PLACED ( $x $y ) $orient ;"]

set writer [open $def_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $def_path.new $def_path
puts "$name moved onto $other at ( $x $y )"
