# CHAIN REGIONS
# A region for each chain and one for the shared unit. The regions tile the
# L's core, each drawn to be as full as the whole at the start, and each
# unit's cells are held inside its own. A box is {x0 y0 x1 y1} in microns.
set ::region_names {chain0 chain1 chain2 chain3}

proc region_of_name {name} {
  if {[regexp {^u_chain([0-3])\.} $name -> chain]} {
    return chain$chain
  }
  return ""
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [box_area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
    [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [plan_microns [$box xMin]] [plan_microns [$box yMin]] \
    [plan_microns [$box xMax]] [plan_microns [$box yMax]]]
}

# x span of a chain's pair of delay macros with their halo, and the row's
# foot and top
proc delay_pair {chain} {
  set x0 1e9
  set x1 -1e9
  set y0 1e9
  set y1 -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_chain${chain}\\..*u_delay_(env|phase)\\." [$inst getName]]} {
      lassign [inst_box $inst] a b c d
      set x0 [expr {min($x0, $a)}]
      set y0 [expr {min($y0, $b)}]
      set x1 [expr {max($x1, $c)}]
      set y1 [expr {max($y1, $d)}]
    }
  }
  if {$x0 > $x1} {
    error "no delay macros found for chain $chain"
  }
  set halo $::plan_macro_halo
  return [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# The boxes of every chain region for the free parameters: the boundary
# between chains 0 and 1 in the north arm (north), the foot of chain 1's part
# in the south arm at its east end (strip), the top of the shared unit's area
# under the notch (common), the foot of chain 2's part under the notch and at
# the south arm's east end (under), and the boundary between chains 2 and 3
# in the south arm (south). Each chain's pair of delay macros lies wholly in
# its region. At the east end of each arm the boundary follows the lane pins:
# chain 0 above the gap between the lane 0 and lane 1 pins, chain 3 east of
# the gap between the lane 2 and lane 3 pins. Chain 1's part in the south arm
# lies above chain 2's pair and the arm's east end, beside the inner corner.
# Chain 2's pair joins its band to its part under the notch, chain 3 passes
# below that pair, and a bridge over the shared unit joins chain 3's part
# under the notch. The shared unit, the top level's cells and the buffers
# that drive them stay outside the chain regions, under the notch.
proc region_boxes {north strip common under south} {
  set outline [plan_outline]
  dict with outline {}
  set east [expr {$notch_x - $margin}]
  set corner_y [expr {$notch_y - $margin}]
  set right [expr {$width - $margin}]
  set top [expr {$height - $margin}]
  lassign [delay_pair 0] a0 foot0 b0 top0
  lassign [delay_pair 1] a1 foot1 b1 top1
  lassign [delay_pair 3] a3 foot3 b3 top3
  lassign [delay_pair 2] a2 foot2 b2 top2
  set lanes_north $::region_lane_split_north
  set lanes_south $::region_lane_split_south

  dict set boxes chain0 [list \
    [list $margin $north $a1 $top] \
    [list $a1 $top1 $b1 $top] \
    [list $b1 $lanes_north $east $top] \
    [list $a0 $foot0 $b0 $north]]
  dict set boxes chain1 [list \
    [list $margin $corner_y $a0 $north] \
    [list $a0 $corner_y $b0 $foot0] \
    [list $b0 $corner_y $a1 $north] \
    [list $a1 $corner_y $b1 $top1] \
    [list $b1 $corner_y $east $lanes_north] \
    [list $a2 $top2 $east $corner_y] \
    [list $b2 $strip $east $top2]]
  dict set boxes chain2 [list \
    [list $margin $south $a3 $corner_y] \
    [list $a3 $top3 $a2 $corner_y] \
    [list $a2 $foot2 $b2 $top2] \
    [list $b2 $under $east $strip] \
    [list $east $under $lanes_south $corner_y]]
  dict set boxes chain3 [list \
    [list $margin $margin $a3 $south] \
    [list $a3 $margin $b3 $top3] \
    [list $b3 $margin $b2 $foot2] \
    [list $b2 $margin $east $under] \
    [list $east $common $lanes_south $under] \
    [list $lanes_south $common $right $corner_y]]
  return $boxes
}

# Content of each region at the start: the cells of its group, the macros
# and the planned spare islands inside it
proc region_content {boxes} {
  set content [dict create]
  foreach name $::region_names {
    dict set content $name 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [inst_box $inst]
      dict for {name list} $boxes {
        foreach region_box $list {
          dict set content $name [expr {[dict get $content $name] + [box_overlap $box $region_box]}]
        }
      }
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set name [$group getName]
      dict set content $name [expr {[dict get $content $name] + \
        double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set island [spare_island_area]
  foreach point [spare_island_points] {
    lassign $point arm x y
    set name [region_at $boxes $x $y]
    if {$name ne ""} {
      dict set content $name [expr {[dict get $content $name] + $island}]
    }
  }
  return $content
}

proc region_at {boxes x y} {
  dict for {name list} $boxes {
    foreach box $list {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}

proc region_area {boxes name} {
  set area 0.0
  foreach box [dict get $boxes $name] {
    set area [expr {$area + [box_area $box]}]
  }
  return $area
}

proc region_density {boxes content name} {
  return [expr {[dict get $content $name] / max([region_area $boxes $name], 1e-9)}]
}

# Bisection on one parameter so that a region reaches the target density;
# growing the parameter grows the region when rising is 1.
proc region_solve {name parameter low high rising target fixed} {
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    dict set fixed $parameter $middle
    set boxes [region_boxes {*}[dict values $fixed]]
    set density [region_density $boxes [region_content $boxes] $name]
    if {($density > $target) == $rising} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [plan_snap [expr {($low + $high) / 2.0}] 0.27]
}

# GROUPS
# Every cell that belongs to no unit joins the region that holds most of the
# cells it drives, or else the one it stands in, if any: tree, repair and
# hold buffers follow their loads, other cells their place. Cells that drive
# only the shared unit, the top level or ports outside the regions join none.
proc region_groups {} {
  set groups [dict create]
  foreach group [[ord::get_db_block] getGroups] {
    dict set groups [$group getName] $group
  }
  return $groups
}

# Votes of the loads: a load in a group votes for it, a macro for its unit's
# region, and a port for the region at its pin.
proc region_of_loads {inst groups} {
  set votes [dict create]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst || [$load isOutputSignal]} {
        continue
      }
      set group [$other getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      } elseif {[[$other getMaster] isBlock] && [region_of_name [$other getName]] ne ""} {
        dict incr votes [region_of_name [$other getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set name [region_at_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [plan_dbu 2.0]]
        if {$name ne ""} {
          dict incr votes $name
        }
      }
    }
  }
  set best ""
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# Region nearest to a point in database units, within a distance
proc region_at_point {x y reach} {
  set best ""
  set best_distance 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach region_box [$region getBoundaries] {
      set dx [expr {max([$region_box xMin] - $x, $x - [$region_box xMax], 0)}]
      set dy [expr {max([$region_box yMin] - $y, $y - [$region_box yMax], 0)}]
      set distance [expr {$dx + $dy}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best [$region getName]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Region that holds a cell's centre, or none
proc region_of_place {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach region_box [$region getBoundaries] {
      if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        return [$region getName]
      }
    }
  }
  return ""
}

# The placer closes every region to cells of other regions and of none, so
# every cell that can move and drives a chain joins that chain's region. The
# hand-placed trunk buffers and the spares stay out: they are FIRM, and the
# placers take them as they stand.
proc region_movable {inst} {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    return 0
  }
  if {[string match u_common.* [$inst getName]]} {
    return 0
  }
  if {[info exists ::region_exempt] && [dict exists $::region_exempt [$inst getName]]} {
    return 0
  }
  return [expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc regions_join {} {
  set groups [region_groups]
  set free [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] \
    {expr {[region_movable $inst] ? $inst : ""}}] ""]
  set joined 0
  # Passes let a string of buffers follow its last load.
  for {set pass 0} {$pass < 8 && [llength $free] > 0} {incr pass} {
    set left {}
    foreach inst $free {
      set name [region_of_loads $inst $groups]
      if {$name eq ""} {
        lappend left $inst
        continue
      }
      [dict get $groups $name] addInst $inst
      incr joined
    }
    if {[llength $left] == [llength $free]} {
      break
    }
    set free $left
  }
  foreach inst $free {
    set name [region_of_place $inst]
    if {$name ne ""} {
      [dict get $groups $name] addInst $inst
      incr joined
    }
  }
  puts "Regions: $joined cells joined a region"
}

proc regions_report {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach group [[ord::get_db_block] getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts [format "Region %-7s %6d cells, %8.1f um2 of cells" [$group getName] [llength [$group getInsts]] $area]
  }
}

# The placers keep every cell in its region and close the regions to all
# other cells, so each call is preceded by the join, whichever script makes
# it.
proc regions_guard_placement {} {
  foreach command {global_placement detailed_placement} {
    if {[info commands ::region_$command] eq ""} {
      rename ::$command ::region_$command
      proc ::$command {args} "regions_join\n::region_$command {*}\$args"
    }
  }
}

# CLOCK TREE
# The tree builder keeps the buffers it adds out of every region, as cells
# of none, so with the regions in place a chain's tree is built from buffers
# outside the chains. The regions are taken off while it builds and put back
# after it, with the same boxes and members, and the new buffers then join
# the region of their loads.
proc regions_save {} {
  set saved {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members {}
    foreach inst [$group getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend members [$inst getName]
      }
    }
    lappend saved [list [$group getName] [$region getName] [$region getRegionType] $boxes $members]
  }
  return $saved
}

proc regions_drop {} {
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

proc regions_restore {saved} {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry group_name region_name type boxes members
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach name $members {
      $group addInst [$block findInst $name]
    }
  }
}

proc regions_guard_tree {} {
  if {[info commands ::region_clock_tree_synthesis] eq ""} {
    rename ::clock_tree_synthesis ::region_clock_tree_synthesis
    proc ::clock_tree_synthesis {args} {
      set saved [regions_save]
      regions_drop
      ::region_clock_tree_synthesis {*}$args
      regions_restore $saved
      regions_join
    }
  }
}
