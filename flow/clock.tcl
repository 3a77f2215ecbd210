# CLOCK CELLS
set ::clock_gate_names {u_cg_chain0 u_cg_chain1 u_cg_chain2 u_cg_chain3 u_cg_common}
# SLVT buffers take about 40 ps off the deepest region at the slow corner,
# which keeps every clk_tx sink under 300 ps there.
set ::clock_trunk_cell BUFx12f_ASAP7_75t_SL
set ::clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc clock_pin {term} {
  return [sta::db_to_sta_pin $term]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [plan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc flops_center {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Lane registers by lane: the registers that launch onto each lane's port
proc lane_flops {} {
  set lanes [dict create]
  foreach port [get_ports {lane*_data*}] {
    regexp {^lane(\d)_data} [get_name $port] -> lane
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      dict lappend lanes $lane [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  foreach lane [dict keys $lanes] {
    dict set lanes $lane [lsort -unique [dict get $lanes $lane]]
  }
  return $lanes
}

# Inserts one trunk buffer in clk_tx, as insert_buffer -net or -load_pins,
# puts it on the free site nearest to the point and marks it FIRM.
proc trunk_buffer {name how what point} {
  set inst [insert_buffer $how $what -buffer_cell $::clock_trunk_cell -location $point \
    -buffer_name clk_tx_$name -net_name clk_tx_$name]
  set inst [sta::sta_to_db_inst $inst]
  anchor $inst {*}$point
  lappend ::clock_trunk_cells $inst
  lassign [inst_center $inst] x y
  set net [[$inst findITerm Y] getNet]
  puts [format "Trunk %-14s %-22s at %7.2f %7.2f drives %-22s %4d pins" \
    $name [$inst getName] $x $y [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  return $inst
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Point of the L's core from which the given points are equally far by
# Manhattan distance, as near as a 0.5 um grid allows, and the root is
# nearest; searched over the bounding box of the root and the points.
proc arm_point {root points} {
  set xs [concat [lindex $root 0] [lmap point $points {lindex $point 0}]]
  set ys [concat [lindex $root 1] [lmap point $points {lindex $point 1}]]
  set best ""
  set best_cost 0
  for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {set x [expr {$x + 0.5}]} {
    for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {set y [expr {$y + 0.5}]} {
      if {[plan_into_core $x $y] ne [list $x $y]} {
        continue
      }
      set distances [lmap point $points {manhattan [list $x $y] $point}]
      set spread [expr {[tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances]}]
      set cost [expr {10.0 * $spread + [manhattan $root [list $x $y]] + [tcl::mathfunc::max {*}$distances]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Register clock pins, memory clock pins and leaf buffers below a net,
# through buffers but not through gates
proc clock_sinks {net} {
  set sinks [dict create registers {} macros {} leaves {}]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set leaf 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[is_clock_buffer $inst]} {
          lappend next [[output_term $inst] getNet]
        } elseif {[[$inst getMaster] isBlock]} {
          dict lappend sinks macros [clock_pin $term]
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
          dict lappend sinks registers [clock_pin $term]
          set leaf 1
        }
      }
      set driver [driver_of $net]
      if {$leaf && $driver ne "" && [is_clock_buffer $driver]} {
        dict lappend sinks leaves $driver
      }
    }
    set front $next
  }
  return $sinks
}

# Latency of the rising edge at a clock pin, midway between early and late
proc pin_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at [get_full_name $pin] in $scene: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc latency_mean {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_latency $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc latency_range {pins scene} {
  set values [lmap pin $pins {pin_latency $pin $scene}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# PADDING
# Buffers go in right after a driver until the group's mean latency at the
# slow corner is within half a step of its target; the last one is then
# sized for the smallest miss at either corner.
set ::clock_pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set ::clock_pad_step 14.0

proc pad_miss {pins targets} {
  set miss 0.0
  dict for {scene target} $targets {
    set miss [expr {max($miss, abs($target - [latency_mean $pins $scene]))}]
  }
  return $miss
}

# A variant whose gates stand in crowded rows sets ::clock_pad_legalize, so
# that each pad buffer is measured where legalization puts it, not where it
# was inserted. Release 1.0 leaves it unset.
proc pad_legalize {} {
  if {[info exists ::clock_pad_legalize] && $::clock_pad_legalize} {
    detailed_placement
  }
}

proc pad_branch {name driver pins targets} {
  set added {}
  set first $driver
  set touched [expr {[lsearch -exact $::clock_trunk_cells $driver] >= 0}]
  for {set count 1} {$count <= 16} {incr count} {
    set gap [expr {[dict get $targets slow] - [latency_mean $pins slow]}]
    if {$gap < $::clock_pad_step / 2.0} {
      break
    }
    set net [[output_term $driver] getNet]
    if {$touched} {
      unset_dont_touch [list [$driver getName] [$net getName]]
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [inst_center $driver] -buffer_name ${name}_pad -net_name ${name}_pad]
    set driver [sta::sta_to_db_inst $buffer]
    lappend added $driver
    pad_legalize
    estimate_parasitics -placement
  }
  if {[llength $added] > 0} {
    set last [lindex $added end]
    set best ""
    foreach cell $::clock_pad_cells {
      replace_cell [$last getName] $cell
      estimate_parasitics -placement
      set miss [pad_miss $pins $targets]
      if {$best eq "" || $miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    replace_cell [$last getName] $best
    pad_legalize
    estimate_parasitics -placement
    set_dont_touch [lmap inst $added {$inst getName}]
    if {$touched} {
      set_dont_touch [lmap inst [concat $first [lrange $added 0 end-1]] {[[output_term $inst] getNet] getName}]
      set_dont_touch [$first getName]
    }
  }
  puts [format "Pad %-12s %2d buffers, slow %6.1f ps (target %6.1f), fast %6.1f ps (target %6.1f)" \
    $name [llength $added] [latency_mean $pins slow] [dict get $targets slow] \
    [latency_mean $pins fast] [dict get $targets fast]]
  return $added
}

# FIGURES
# Latencies of every group of clk_tx sinks and of the other two clocks at
# each corner, as lines of text
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set gated {}
  foreach name $::clock_gate_names {
    set gate [regional_gate $name]
    set pins [dict get [clock_sinks [[$gate findITerm GCLK] getNet]] registers]
    dict set groups $name $pins
    lappend gated {*}$pins
  }
  set lanes {}
  dict for {lane flops} [lane_flops] {
    set pins [lmap flop $flops {clock_pin [$flop findITerm CLK]}]
    dict set groups lane$lane $pins
    lappend lanes {*}$pins
  }
  set free {}
  foreach pin [dict get [clock_sinks [$block findNet clk_tx]] registers] {
    if {[lsearch -exact $lanes $pin] < 0} {
      lappend free $pin
    }
  }
  dict set groups ungated $free
  dict set groups gated $gated
  dict set groups lanes $lanes
  dict set groups clk_tx [concat $gated $lanes $free]
  dict set groups clk_bb [dict get [clock_sinks [$block findNet clk_bb]] registers]
  dict set groups clk_cfg [dict get [clock_sinks [$block findNet clk_cfg]] registers]
  return $groups
}

proc clock_figures {} {
  set groups [clock_groups]
  set lines {}
  foreach scene {slow fast} {
    lappend lines "$scene corner"
    foreach name $::clock_gate_names {
      set gate [regional_gate $name]
      lappend lines [format "  gate %-12s CLK %6.1f ps" $name [pin_latency [clock_pin [$gate findITerm CLK]] $scene]]
    }
    set arrivals [lmap name $::clock_gate_names {pin_latency [clock_pin [[regional_gate $name] findITerm CLK]] $scene}]
    lappend lines [format "  gate spread       %6.1f ps" \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    dict for {group pins} $groups {
      if {[llength $pins] == 0} {
        lappend lines [format "  %-14s no sinks" $group]
        continue
      }
      set mean [latency_mean $pins $scene]
      lassign [latency_range $pins $scene] low high
      lappend lines [format "  %-14s %5d sinks  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
        $group [llength $pins] $mean $low $high [expr {$high - $low}]]
    }
  }
  return $lines
}
