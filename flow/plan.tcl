# UNITS
proc plan_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# OUTLINE
# The polygon's points come back as a Tcl list in some builds and as a
# vector object in others.
proc plan_die_points {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set coords {}
  if {[llength $points] == 1 && [llength [lindex $points 0]] == 1} {
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend coords [list [$point getX] [$point getY]]
    }
  } else {
    foreach point $points {
      lappend coords [list [lindex $point 0] [lindex $point 1]]
    }
  }
  return $coords
}

# Width, height, notch corner and core margin of the L, in microns, read
# from the die, so that every hook follows the outline that the floorplan
# step made
proc plan_outline {} {
  set die [[ord::get_db_block] getDieArea]
  set width [plan_microns [$die xMax]]
  set height [plan_microns [$die yMax]]
  set corner {}
  foreach point [plan_die_points] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set corner [list [plan_microns $x] [plan_microns $y]]
    }
  }
  if {$corner eq ""} {
    error "the die is not an L: no inner corner in [plan_die_points]"
  }
  set core [[ord::get_db_block] getCoreArea]
  return [dict create width $width height $height \
    notch_x [lindex $corner 0] notch_y [lindex $corner 1] \
    margin [plan_microns [$core xMin]]]
}

# MACRO ROWS
# Each arm holds a column of two FIFOs beside its ingress pins and one row
# of four delay macros spanning both bands. In the row each chain's envelope
# macro is mirrored so that its pins face the chain's phase macro across the
# chain's own pin channel.
set ::plan_strip 6.48
set ::plan_fifo_channel 8.64
set ::plan_pin_channel 12.96
set ::plan_back_gap 2.16
set ::plan_macro_halo 1.08

# Band of a chain: {x0 y0 x1 y1} of the arm part that the chain fills west
# of the notch
proc plan_band {chain} {
  set outline [plan_outline]
  dict with outline {}
  set north_mid [expr {($notch_y + $height) / 2.0}]
  set south_mid [expr {$notch_y / 2.0}]
  switch $chain {
    0 { return [list $margin $north_mid [expr {$notch_x - $margin}] [expr {$height - $margin}]] }
    1 { return [list $margin [expr {$notch_y + $margin}] [expr {$notch_x - $margin}] $north_mid] }
    2 { return [list $margin $south_mid [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]] }
    3 { return [list $margin $margin [expr {$notch_x - $margin}] $south_mid] }
  }
  error "no chain $chain"
}

# Boundary between the two bands of an arm, where its delay row is centred
proc plan_arm_middle {arm} {
  set outline [plan_outline]
  dict with outline {}
  if {$arm eq "north"} {
    return [expr {($notch_y + $height) / 2.0}]
  }
  return [expr {$notch_y / 2.0}]
}

proc plan_arm {chain} {
  return [expr {$chain < 2 ? "north" : "south"}]
}

# TAP POINTS
# Through global placement each regional gate stands at the middle of the
# area planned for its logic: for a chain, the middle of its band east of
# the delay row (under the notch chain 2 takes the half nearer the corner and
# chain 3 the other), for the shared unit the channel between its memories.
# After global placement it moves to the middle of what it clocks.
proc plan_row_end {arm} {
  set end 0
  set first [expr {$arm eq "north" ? 0 : 2}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)u_chain\[$first[expr {$first + 1}]\]\\." [$inst getName]]} {
      set end [expr {max($end, [[$inst getBBox] xMax])}]
    }
  }
  return [plan_microns $end]
}

proc plan_tap {gate} {
  set outline [plan_outline]
  dict with outline {}
  if {[regexp {chain(\d)} $gate -> chain]} {
    lassign [plan_band $chain] x0 y0 x1 y1
    set start [plan_row_end [plan_arm $chain]]
    switch $chain {
      0 - 1 { set end $x1 }
      2 { set end [expr {($notch_x + $width) / 2.0}] }
      3 { set end [expr {$width - $margin}] }
    }
    return [list [expr {($start + $end) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set x0 1e9
  set x1 0
  set y1 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|\.)u_common\.} [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMax])}]
      set x1 [expr {max($x1, [$box xMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list [plan_microns [expr {($x0 + $x1) / 2.0}]] [plan_microns [expr {$y1 / 2.0}]]]
}

# ANCHORS
# Fixed cells are kept apart from each other: an anchor takes the nearest
# free sites beside the fixed cells already there.
proc anchor_start {} {
  set ::anchor_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend ::anchor_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::anchor_boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Row at height y whose span is nearest to x
proc row_near {x y} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Puts a cell on the free site nearest to x, y (microns) in the row there,
# searching sideways site by site, and marks it FIRM.
proc anchor {inst x y} {
  set x [plan_dbu $x]
  set y [plan_dbu $y]
  set row [row_near $x $y]
  if {$row eq ""} {
    error "no row at [plan_microns $y] for [$inst getName]"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach direction {1 -1} {
      set left [expr {$start + $direction * $step * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set top [expr {[$box yMin] + $height}]
      if {![overlaps $left [$box yMin] [expr {$left + $width}] $top]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::anchor_boxes [list $left [$box yMin] [expr {$left + $width}] $top]
        return
      }
    }
  }
  error "no free site near [plan_microns $x] [plan_microns $y] for [$inst getName]"
}

# REGIONAL CLOCK GATES
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc regional_gate {name} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp "^${name}(\\.|$)" [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    error "expected one clock gate cell in $name, found [llength $gates]"
  }
  return [lindex $gates 0]
}

# The enable flop is the register behind the gate's ENA, found by walking
# back over the few gates and buffers between them; the reset synchronizer, whose output
# also opens the gates, stays where the placer puts it.
proc enable_flops {gate} {
  set found {}
  set front [list [[$gate findITerm ENA] getNet]]
  set seen [dict create]
  for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      set inst [driver_of $net]
      if {$inst eq "" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        if {![regexp {(^|\.)u_rst_} [$inst getName]]} {
          lappend found $inst
        }
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend next [$term getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Nearest point of the L's core to x, y, for a point that falls in the notch
proc plan_into_core {x y} {
  set outline [plan_outline]
  dict with outline {}
  set edge_x [expr {$notch_x - $margin - 3.0}]
  set edge_y [expr {$notch_y - $margin - 1.0}]
  if {$x > $edge_x && $y > $edge_y} {
    if {$x - $edge_x < $y - $edge_y} {
      set x $edge_x
    } else {
      set y $edge_y
    }
  }
  return [list $x $y]
}

# Puts a gate at x, y and its enable flops beside it, all FIRM
proc anchor_gate {gate x y} {
  lassign [plan_into_core $x $y] x y
  anchor $gate $x $y
  set flops [enable_flops $gate]
  if {[llength $flops] == 0} {
    error "no enable flop found behind [$gate getName]"
  }
  set offset [expr {[plan_microns [[$gate getMaster] getWidth]] + 0.108}]
  foreach flop $flops {
    anchor $flop [expr {$x + $offset}] $y
    set offset [expr {$offset + 1.62}]
  }
  puts [format "Gate %-22s at %7.2f %7.2f, enable %s" [$gate getName] $x $y [lmap flop $flops {$flop getName}]]
}
