source [file join [file dirname [info script]] .. bumps.tcl]

# BUMP PADS
# 1.0's pitch of 37.44 by 35 um a rail, but both rails share the rows: eight
# rows 17.5 um apart do not fit the lower outline. Within a row VSS pads
# stand on every second VSS strap from the first, VDD pads on every second
# VDD strap from the second, so they alternate 22.72 and 14.72 um apart in x.
# The rows are centred in the box.
set ::bump_rail_pitch 35.0
set ::bump_first_strap {VSS 0 VDD 1}

proc bump_rows {} {
  set outline [plan_outline]
  dict with outline {}
  set count [expr {int(floor(($height - $::bump_size) / $::bump_rail_pitch)) + 1}]
  set first [expr {($height - ($count - 1) * $::bump_rail_pitch) / 2.0}]
  set rows {}
  for {set row 0} {$row < $count} {incr row} {
    lappend rows [expr {$first + $row * $::bump_rail_pitch}]
  }
  return $rows
}

proc bump_pads {} {
  set pads {}
  foreach y [bump_rows] {
    foreach net {VSS VDD} {
      set straps [strap_centers $net M9]
      for {set index [dict get $::bump_first_strap $net]} {$index < [llength $straps]} {incr index $::bump_strap_steps} {
        lassign [lindex $straps $index] x bottom top
        if {[bump_inside $x $y] && $y - $::bump_size / 2.0 >= $bottom && $y + $::bump_size / 2.0 <= $top} {
          lappend pads [list $net $x $y]
        }
      }
    }
  }
  return $pads
}

# Pads of each rail in each arm, for the floorplan report
proc bump_count_report {} {
  set outline [plan_outline]
  dict with outline {}
  foreach net {VDD VSS} {
    set north 0
    set south 0
    foreach pad [bump_pads] {
      lassign $pad pad_net x y
      if {$pad_net ne $net} {
        continue
      }
      if {$y > $notch_y} {
        incr north
      } else {
        incr south
      }
    }
    puts [format "Bumps: %s %d pads, %d in the north arm, %d in the south arm" $net [expr {$north + $south}] $north $south]
  }
}

# The pad list as a table, for the integration notes and the floorplan check
proc write_pad_table {path} {
  set out [open $path w]
  puts $out "rail x_um y_um"
  foreach pad [lsort -index 2 -real [lsort -index 1 -real [bump_pads]]] {
    lassign $pad net x y
    puts $out [format "%s %.3f %.3f" $net $x $y]
  }
  close $out
}
