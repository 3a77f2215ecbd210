set netlist_path build/flow/results/asap7/pbg/compact/6_final.v

set reader [open $netlist_path]
set text [read $reader]
close $reader

# SPARES RENAMED
# Instances and nets of the islands lose the two digits after their prefix, spare03_tie0 turning
# into spare_03_tie0, so the names no longer mark them as spares.
set count [regsub -all {\mspare(\d\d)_} $text {spare_\1_} text]
if {$count == 0} {
  error "no spare cells in $netlist_path"
}

set writer [open $netlist_path.new w]
puts -nonewline $writer $text
close $writer
file rename -force $netlist_path.new $netlist_path
puts "$count spare names changed in $netlist_path"
