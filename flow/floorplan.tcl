source [file join [file dirname [info script]] scan.tcl]

# AREA OF THE NETLIST
# Flops are counted at the area of their scan twins, since they are swapped
# right after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_count 0
set inverter [$db findMaster INVx1_ASAP7_75t_L]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[scan_candidate $inst]} {
    lassign [scan_twin [$master getName]] twin_name inverted
    set twin [$db findMaster $twin_name]
    set added [expr {[master_area $twin $dbu] - $area}]
    if {$inverted} {
      set added [expr {$added + [master_area $inverter $dbu]}]
    }
    set scan_area [expr {$scan_area + $added}]
  }
}

# OUTLINE
# Bounding box W x H with W = aspect * H, the northeast notch cut out, and a
# core margin m on every edge of the L, the notch's edges included:
#   core(H) = (W - 2m)(H - 2m) - notch_w * W * notch_h * H
# H is taken in steps of 0.54 um (two rows), so that the notch's edge at H/2
# lies on a row, and W and the notch in steps of a site.
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set aspect $::env(FLOOR_ASPECT)
set notch_w $::env(FLOOR_NOTCH_WIDTH)
set notch_h $::env(FLOOR_NOTCH_HEIGHT)
set margin $::env(FLOOR_MARGIN)
set spare_area 0.0
if {[info exists ::env(FLOOR_SPARE_AREA)]} {
  set spare_area $::env(FLOOR_SPARE_AREA)
}
set total_area [expr {$cell_area + $scan_area + $spare_area + $macro_area}]
set core_target [expr {$total_area / $utilization}]

proc core_of_l {width height notch_x notch_y margin} {
  set box [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  return [expr {$box - ($width - $notch_x) * ($height - $notch_y)}]
}

# A frozen outline gives H in FLOOR_HEIGHT; else H is the least that
# reaches the target.
set frozen [expr {[info exists ::env(FLOOR_HEIGHT)] && $::env(FLOOR_HEIGHT) ne ""}]
if {$frozen} {
  set height $::env(FLOOR_HEIGHT)
} else {
  set a [expr {$aspect * (1.0 - $notch_w * $notch_h)}]
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set height [expr {ceil($height / 0.54 - 1e-9) * 0.54}]
}
while {1} {
  set width [expr {round($aspect * $height / 0.054) * 0.054}]
  set notch_x [expr {$width - round($notch_w * $width / 0.054) * 0.054}]
  set notch_y [expr {$height - $notch_h * $height}]
  set core_area [core_of_l $width $height $notch_x $notch_y $margin]
  if {$frozen || $core_area >= $core_target} {
    break
  }
  set height [expr {$height + 0.54}]
}

set die_points [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_points [list $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
set ::env(DIE_AREA) [lmap value $die_points {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core_points {format %.3f $value}]

# FIGURES
puts [expr {$frozen ? "Outline frozen" : "Outline sizing"}]
puts [format "  standard cells (synthesized)   %10.1f um2" $cell_area]
puts [format "  scan swap                      %10.1f um2" $scan_area]
if {$spare_area > 0} {
  puts [format "  spare cells (planned)          %10.1f um2" $spare_area]
}
puts [format "  macros (%2d)                    %10.1f um2" $macro_count $macro_area]
puts [format "  total                          %10.1f um2" $total_area]
puts [format "  target utilization             %10.1f %%" [expr {100 * $utilization}]]
puts [format "  bounding box W x H             %6.2f x %6.2f um (W/H %.3f)" $width $height [expr {$width / $height}]]
puts [format "  notch W x H                    %6.2f x %6.2f um (%.3f W x %.3f H)" \
  [expr {$width - $notch_x}] [expr {$height - $notch_y}] \
  [expr {($width - $notch_x) / $width}] [expr {($height - $notch_y) / $height}]]
puts [format "  die area of the L              %10.1f um2" [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]]
puts [format "  core area of the L             %10.1f um2" $core_area]
puts [format "  utilization over the L core    %10.2f %%" [expr {100 * $total_area / $core_area}]]
puts [format "  utilization over the box core  %10.2f %%" \
  [expr {100 * $total_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
puts "  die  $::env(DIE_AREA)"
puts "  core $::env(CORE_AREA)"
