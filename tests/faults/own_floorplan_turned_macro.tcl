set def_path build/flow/results/asap7/pbg/base/3_place.def
set macro_master fakeram7_256x34
set port {lane0_data[0]}

set reader [open $def_path]
set text [read $reader]
close $reader

# TURNED MACRO
# The first phase delay memory is turned by 90 degrees where it stands.
set pattern "(\n\\s*- (\\S+) $macro_master \\+ (?:FIXED|PLACED) \\( -?\\d+ -?\\d+ \\)) (?:N|FN|S|FS) ;"
if {![regexp $pattern $text -> head macro]} {
  error "no placed $macro_master in $def_path"
}
regsub $pattern $text {\1 E ;} text

# LANE PIN ON THE WEST EDGE
# The pin keeps its height and moves from the notch to the outer west edge of the block.
set start [string first "\n    - $port + NET" $text]
if {$start < 0} {
  error "no pin $port in $def_path"
}
set end [string first ";" $text $start]
set pin [string range $text $start $end]
if {![regexp {LAYER \S+ \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)} $pin -> left]} {
  error "no shape for $port"
}
if {[regsub {(FIXED|PLACED) \( -?\d+ (-?\d+) \)} $pin "\\1 ( [expr {-$left}] \\2 )" moved] != 1} {
  error "$port is not placed"
}
set text [string replace $text $start $end $moved]

set writer [open $def_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $def_path.new $def_path
puts "$macro turned to E, $port moved to the west edge"
