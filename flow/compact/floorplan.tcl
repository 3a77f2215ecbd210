source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] spares.tcl]

# The spare islands are created after global placement, but take area from
# the start, so the sizing counts them.
set ::env(FLOOR_SPARE_AREA) [expr {[spare_island_count] * [spare_island_area]}]
puts [format "Spares: %d islands of %d cells, %.1f um2" [spare_island_count] [expr {[llength $::spare_kit] + $::spare_ties}] \
  $::env(FLOOR_SPARE_AREA)]

source [file join [file dirname [info script]] .. floorplan.tcl]
