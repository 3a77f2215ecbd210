source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
dict with outline {}

# LANE SPLITS
# Each chain's region reaches its own lane's pins: the gaps between the two
# lanes of each notch edge end the regions there.
proc pin_x {pattern} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "no placed pins match $pattern"
  }
  return [lsort -real $xs]
}
proc pin_y {pattern} {
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend ys [plan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $ys] == 0} {
    error "no placed pins match $pattern"
  }
  return [lsort -real $ys]
}
set ::region_lane_split_south [expr {([lindex [pin_x lane2_data*] end] + [lindex [pin_x lane3_data*] 0]) / 2.0}]
set ::region_lane_split_north [expr {([lindex [pin_y lane1_data*] end] + [lindex [pin_y lane0_data*] 0]) / 2.0}]

# TARGET
# The whole L's content over its core, for the report
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
set dbu [$block getDbUnitsPerMicron]
set total [expr {[spare_island_count] * [spare_island_area]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [region_of_name [$inst getName]] ne ""} {
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set target [expr {$total / $core_area}]
set top_corner [expr {$notch_y - $margin}]
puts [format "Regions: target density %.1f %% over %.1f um2 of core" [expr {100 * $target}] $core_area]

# GROUPS
# A unit's cells stay inside its region. The top level's own cells (ingress,
# register port, resets) join the region of what they drive, and the regions
# are then drawn for what they hold. The five gates and their enable flops do
# not join: they are FIRM through global placement, and a gate then moves to
# the middle of what it clocks, which can lie in another unit's region. The
# enable flops join the region they stand in at the first detailed
# placement, and the added buffers the region of what they drive, before
# each detailed placement.
foreach name $::region_names {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
}
set groups [region_groups]
foreach inst [$block getInsts] {
  set name [region_of_name [$inst getName]]
  if {$name ne "" && ![[$inst getMaster] isBlock]} {
    [dict get $groups $name] addInst $inst
  }
}
set ::region_exempt [dict create]
foreach gate_name {u_cg_chain0 u_cg_chain1 u_cg_chain2 u_cg_chain3 u_cg_common} {
  set gate [regional_gate $gate_name]
  dict set ::region_exempt [$gate getName] 1
  foreach flop [enable_flops $gate] {
    dict set ::region_exempt [$flop getName] 1
  }
}
regions_join

# BOXES
# The boundary between the two chains of an arm must pass between their
# FIFOs, so that each FIFO lies whole in its chain's region.
proc fifo_box {chain} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_chain${chain}\\..*u_fifo\\." [$inst getName]]} {
      return [inst_box $inst]
    }
  }
  error "no FIFO found for chain $chain"
}
set north_low [lindex [fifo_box 1] 3]
set north_high [lindex [fifo_box 0] 1]
set south_low [lindex [fifo_box 3] 3]
set south_high [lindex [fifo_box 2] 1]

# The whole L starts at the target above, which leaves little room under
# 60%. The shared unit's area is no region, and is drawn to hold its cells,
# its memories and the top level's cells of no region at 70%, which
# leaves the chains the room they need. Chains 0 and 1 are drawn to 59.9%, so that
# chain 1's part in the south arm is no larger than it must be, chain 2 is
# drawn to the same figure, and chain 3 takes what remains. The bridge that
# joins chain 3's two parts is six rows high.
set drawn 0.599
set bridge 1.62
set common_content 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[string match u_common.* $name]} {
      set common_content [expr {$common_content + [box_area [inst_box $inst]]}]
    }
  } elseif {[$inst getGroup] eq "NULL" && [string match CORE* [$master getType]] \
      && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set common_content [expr {$common_content + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set common_top [expr {$margin + $common_content / 0.70 / ($width - $margin - ($notch_x - $margin))}]
set common_top [plan_snap $common_top 0.27]
puts [format "Regions: shared unit's area up to %.2f um, %.1f um2 of content" $common_top $common_content]
set fixed [dict create north [plan_arm_middle north] strip $top_corner common $common_top \
  under [expr {$common_top + $bridge}] south $south_low]
dict set fixed north [region_solve chain0 north $north_low $north_high 0 $drawn $fixed]
lassign [delay_pair 2] a2 foot2 b2 top2
dict set fixed strip [region_solve chain1 strip [expr {$common_top + $bridge + 1.0}] $top2 0 $drawn $fixed]
dict set fixed under [region_solve chain2 under [expr {$common_top + $bridge}] [expr {[dict get $fixed strip] - 1.0}] 0 $drawn $fixed]
set boxes [region_boxes {*}[dict values $fixed]]
set content [region_content $boxes]
dict for {name value} $fixed {
  puts [format "Regions: %-10s %7.2f um" $name $value]
}

# BOXES OF THE REGIONS
foreach name $::region_names {
  set region [[dict get $groups $name] getRegion]
  foreach box [dict get $boxes $name] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < 0.5 || $y1 - $y0 < 0.5} {
      continue
    }
    odb::dbBox_create $region [plan_dbu $x0] [plan_dbu $y0] [plan_dbu $x1] [plan_dbu $y1]
  }
  if {[region_density $boxes $content $name] > 0.6} {
    puts "Regions: WARNING $name starts above 60%"
  }
  puts [format "Region %-7s %8.1f um2, content %8.1f um2, start density %5.1f %%, %d cells" $name \
    [region_area $boxes $name] [dict get $content $name] [expr {100 * [region_density $boxes $content $name]}] \
    [llength [[dict get $groups $name] getInsts]]]
}
regions_report
