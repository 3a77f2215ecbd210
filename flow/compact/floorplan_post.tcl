source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] .. grid_check.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# M9 SYMMETRY
# Each VSS strap must stand where a VDD strap stands mirrored about the box's
# vertical centre line.
set outline [plan_outline]
dict with outline {}
set vdd [lmap strap [strap_centers VDD M9] {lindex $strap 0}]
set vss [lmap strap [strap_centers VSS M9] {lindex $strap 0}]
foreach x $vss {
  set mirror [expr {$width - $x}]
  set found 0
  foreach other $vdd {
    if {abs($other - $mirror) < 0.01} {
      set found 1
    }
  }
  if {!$found} {
    error [format "the VSS strap at %.3f um has no VDD strap at its mirror place %.3f um" $x $mirror]
  }
}
puts [format "Grid: %d VDD and %d VSS straps on M9, mirrored about x = %.3f um" [llength $vdd] [llength $vss] \
  [expr {$width / 2.0}]]
bump_count_report
write_pad_table [file join $::env(RESULTS_DIR) bump_pads.txt]

source [file join [file dirname [info script]] regions_create.tcl]
