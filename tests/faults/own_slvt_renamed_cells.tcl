set netlist_path build/flow/results/asap7/pbg/base/6_final.v
set target_share 0.30

set reader [open $netlist_path]
set text [read $reader]
close $reader

# STANDARD CELLS BY FLAVOUR
# Taps, fillers and decaps are left out, as the share leaves them out.
set cells [regexp -all -line -inline {^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM) } $text]
set total 0
set slvt 0
foreach {line name flavour} $cells {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr total
  if {$flavour eq "SL"} {
    incr slvt
  }
}
set wanted [expr {int(ceil($target_share * $total)) - $slvt}]
if {$wanted <= 0} {
  error "the SLVT share is already at least $target_share"
}

# RVT CELLS RENAMED
# Cells are taken in netlist order until the share is just above the limit.
set renamed 0
set result ""
set position 0
foreach {cell flavour} [regexp -all -line -indices -inline {^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(R) } $text] {
  if {$renamed >= $wanted} {
    break
  }
  lassign $flavour first last
  append result [string range $text $position [expr {$first - 1}]] SL
  set position [expr {$last + 1}]
  incr renamed
}
append result [string range $text $position end]
if {$renamed < $wanted} {
  error "only $renamed RVT cells to rename, $wanted needed"
}

set writer [open $netlist_path.new w]
puts -nonewline $writer $result
close $writer
file rename -force $netlist_path.new $netlist_path
puts "$renamed RVT cells renamed to SLVT, [expr {$slvt + $renamed}] of $total standard cells"
