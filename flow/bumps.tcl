# BUMP PADS
# Each rail's pads sit on every second M9 strap of the rail, 37.44 um apart
# in x, in rows 17.5 um apart that alternate VDD and VSS, so that each rail
# has a pad every 37.44 by 35 um. A pad whose footprint leaves the die or
# enters the notch is left out.
set ::bump_size 14.0
set ::bump_row_pitch 17.5
set ::bump_first_row 8.4
set ::bump_first_x {VDD 22.8 VSS 8.08}
set ::bump_strap_steps 2

# Centre lines of a supply net's straps on one layer, in microns
proc strap_centers {net_name layer} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centers [list [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [plan_microns [$box yMin]] [plan_microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 -unique $centers]
}

proc bump_inside {x y} {
  set outline [plan_outline]
  dict with outline {}
  set half [expr {$::bump_size / 2.0}]
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $width || $y + $half > $height} {
    return 0
  }
  return [expr {!($x + $half > $notch_x && $y + $half > $notch_y)}]
}

# Pads as {net x y}: x on the pad's strap, y on its row
proc bump_pads {} {
  set outline [plan_outline]
  dict with outline {}
  set pads {}
  set rails {VDD VSS}
  for {set row 0} {$::bump_first_row + $row * $::bump_row_pitch < $height} {incr row} {
    set y [expr {$::bump_first_row + $row * $::bump_row_pitch}]
    set net [lindex $rails [expr {$row % 2}]]
    set straps [strap_centers $net M9]
    set first [lsearch -real -index 0 -bisect $straps [expr {[dict get $::bump_first_x $net] + 0.01}]]
    for {set index $first} {$index < [llength $straps]} {incr index $::bump_strap_steps} {
      lassign [lindex $straps $index] x bottom top
      if {[bump_inside $x $y] && $y - $::bump_size / 2.0 >= $bottom && $y + $::bump_size / 2.0 <= $top} {
        lappend pads [list $net $x $y]
      }
    }
  }
  return $pads
}

# Feed points: three on the strap under each pad, 5 um apart
proc bump_points {net} {
  set points {}
  foreach pad [bump_pads] {
    lassign $pad pad_net x y
    if {$pad_net ne $net} {
      continue
    }
    foreach offset {-5.0 0.0 5.0} {
      lappend points [list $x [expr {$y + $offset}]]
    }
  }
  return $points
}

# Source files for the drop analysis, and the lines of sign-off's power
# sources, written into a folder
proc write_bump_files {folder voltage} {
  set toml [open [file join $folder bumps.toml] w]
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $voltage : 0.0}]
    set out [open [file join $folder $net.vsrc] w]
    set entries {}
    foreach point [bump_points $net] {
      lassign $point x y
      puts $out [format "%.3f, %.3f, 2.0, %.3f" $x $y $volts]
      lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    }
    close $out
    puts $toml "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  }
  close $toml
  set pads [bump_pads]
  foreach net {VDD VSS} {
    puts [format "Bumps: %d %s pads, %d feed points" [llength [lsearch -all -index 0 $pads $net]] $net \
      [llength [bump_points $net]]]
  }
}
