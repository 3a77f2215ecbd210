# SPARE ISLANDS
# Each island is a tie-low cell and a kit of gates and scan flops with every
# input tied low and every output open. The library has no two-input
# multiplexer, so an AO22 stands in for one.
set ::spare_kit {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set ::spare_tie TIELOx1_ASAP7_75t_R
set ::spare_ties 2

# Columns of islands per arm, two rows each. The first column stands in the
# ingress strip on the west edge, beside the FIFO column that would push it
# away, and the others follow evenly to half a step from the arm's east end,
# so that no point of the core is more than 20 um from an island's centre.
set ::spare_columns {north 6 south 10}

proc spare_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the spare kit"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc spare_island_area {} {
  set area [expr {$::spare_ties * [spare_master_area $::spare_tie]}]
  foreach name $::spare_kit {
    set area [expr {$area + [spare_master_area $name]}]
  }
  return $area
}

proc spare_island_count {} {
  set count 0
  foreach {arm columns} $::spare_columns {
    incr count [expr {2 * $columns}]
  }
  return $count
}

# Island centres, in microns, from the outline
proc spare_island_points {} {
  set outline [plan_outline]
  dict with outline {}
  set arms [dict create \
    north [list $margin [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}]] \
    south [list $margin $margin [expr {$width - $margin}] [expr {$notch_y - $margin}]]]
  set first [expr {$margin + $::plan_strip / 2.0}]
  set points {}
  foreach {arm columns} $::spare_columns {
    lassign [dict get $arms $arm] x0 y0 x1 y1
    set step_x [expr {($x1 - $first) / ($columns - 0.5)}]
    set step_y [expr {($y1 - $y0) / 2.0}]
    for {set row 0} {$row < 2} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list $arm [expr {$first + $column * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
      }
    }
  }
  return $points
}

# Macro footprints widened by a halo, in microns
proc spare_keep_outs {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[plan_microns [$box xMin]] - $halo}] [expr {[plan_microns [$box yMin]] - $halo}] \
      [expr {[plan_microns [$box xMax]] + $halo}] [expr {[plan_microns [$box yMax]] + $halo}]]
  }
  return $boxes
}

proc spare_in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# A point on a macro or its halo may move to any free edge of it, left,
# right, down or up, and on again where that edge lies on another macro.
# Returns every free point so reached inside the core.
proc spare_free_choices {boxes x y {depth 0}} {
  set box [spare_in_boxes $boxes $x $y]
  if {$box eq {}} {
    return [list [plan_into_core $x $y]]
  }
  if {$depth >= 3} {
    return {}
  }
  set outline [plan_outline]
  dict with outline {}
  lassign $box x0 y0 x1 y1
  set choices {}
  foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
    lassign $point px py
    if {$px < $margin || $px > $width - $margin || $py < $margin || $py > $height - $margin} {
      continue
    }
    lappend choices {*}[spare_free_choices $boxes $px $py [expr {$depth + 1}]]
  }
  return $choices
}

# Points of the L core on a 1 um grid off the macros and their rows' halo,
# as the floorplan check reads the reach
proc spare_reach_points {} {
  set outline [plan_outline]
  dict with outline {}
  set boxes [spare_keep_outs $::plan_macro_halo]
  set points {}
  for {set x $margin} {$x <= $width - $margin + 1e-6} {set x [expr {$x + 1.0}]} {
    for {set y $margin} {$y <= $height - $margin + 1e-6} {set y [expr {$y + 1.0}]} {
      if {$x > $notch_x - $margin && $y > $notch_y - $margin} {
        continue
      }
      if {[spare_in_boxes $boxes $x $y] ne {}} {
        continue
      }
      lappend points $x $y
    }
  }
  return $points
}

# Farthest distance from a reach point to its nearest island, where the
# points' distances to the other islands are given
proc spare_worst_with {points others x y} {
  set worst 0.0
  foreach {px py} $points other $others {
    set distance [expr {min($other, hypot($px - $x, $py - $y))}]
    if {$distance > $worst} {
      set worst $distance
    }
  }
  return $worst
}

# Island centres: each planned point that lies on a macro moves to the free
# edge that leaves the core's farthest point nearest an island, given the
# other islands, in passes until no island moves. The nearest edge alone
# pushed neighbouring islands apart beside the south arm's macros, and left
# the corridor under them 21 um from any island.
proc spare_island_centres {} {
  set boxes [spare_keep_outs [expr {$::plan_macro_halo + 0.6}]]
  set choices {}
  set centres {}
  foreach point [spare_island_points] {
    lassign $point arm x y
    set free [spare_free_choices $boxes $x $y]
    if {[llength $free] == 0} {
      error "no free point for the spare island planned at $x $y"
    }
    set free [lsort -real -index 0 [lmap choice $free {
      list [expr {hypot([lindex $choice 0] - $x, [lindex $choice 1] - $y)}] {*}$choice}]]
    lappend choices [lmap choice $free {lrange $choice 1 2}]
    lappend centres [lrange [lindex $free 0] 1 2]
  }
  set points [spare_reach_points]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    for {set island 0} {$island < [llength $centres]} {incr island} {
      set own [lindex $choices $island]
      if {[llength $own] < 2} {
        continue
      }
      set others {}
      foreach {px py} $points {
        set nearest 1e9
        set index 0
        foreach centre $centres {
          if {$index != $island} {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($px - $cx, $py - $cy))}]
          }
          incr index
        }
        lappend others $nearest
      }
      set best [lindex $centres $island]
      set best_worst [spare_worst_with $points $others {*}$best]
      foreach choice $own {
        set worst [spare_worst_with $points $others {*}$choice]
        if {$worst < $best_worst - 1e-6} {
          set best $choice
          set best_worst $worst
        }
      }
      if {$best ne [lindex $centres $island]} {
        lset centres $island $best
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set worst 0.0
  foreach {px py} $points {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($px - $cx, $py - $cy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  puts [format "Spares: planned reach %.2f um over %d core points" $worst [expr {[llength $points] / 2}]]
  return $centres
}

# Creates the islands at their points, each cell FIRM on the nearest free
# sites, and ties every input to one of the island's two tie-low cells in
# turn, 16 pins each. The gates and the ties are dont_touch. The flops are
# not, because a dont_touch flop stops the tree builder (ODB-0370), and
# their clock pins are tied low like every other input.
proc spare_create_islands {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set island 0
  set cells 0
  anchor_start
  foreach centre [spare_island_centres] {
    lassign $centre x y
    set prefix [format "spare%02d" $island]
    set nets {}
    for {set tie_index 0} {$tie_index < $::spare_ties} {incr tie_index} {
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie$tie_index]
      set net [odb::dbNet_create $block ${prefix}_low$tie_index]
      [$tie findITerm L] connect $net
      $tie setDoNotTouch 1
      anchor $tie $x [expr {$y + $tie_index * 0.27}]
      lappend nets $net
      incr cells
    }
    set pin 0
    set index 0
    foreach name $::spare_kit {
      set master [$db findMaster $name]
      set kind [string tolower [lindex [split $name _] 0]]
      set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix $index $kind]]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect [lindex $nets [expr {$pin % $::spare_ties}]]
          incr pin
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      set row_offset [expr {($index % 2) * 0.27}]
      anchor $inst $x [expr {$y + $row_offset}]
      incr index
      incr cells
    }
    incr island
  }
  puts "Spares: $island islands, $cells cells"
}
