source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock.tcl]

set lefs $::env(PICTURE_LEF_DIR)
read_lef [file join $lefs asap7_tech_1x_201209.lef]
foreach lef [lsort [glob [file join $lefs asap7sc7p5t_28_*_1x_*.lef] [file join $lefs fake*.lef]]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]

proc box_line {kind name inst} {
  set box [$inst getBBox]
  return [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name [[$inst getMaster] getName] \
    [plan_microns [$box xMin]] [plan_microns [$box yMin]] [plan_microns [$box xMax]] [plan_microns [$box yMax]]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads [$term getInst]
    }
  }
  return $loads
}

# Every instance reached from a net through buffers and inverters, the
# buffers included: the clock cells and sinks behind a gate
proc clock_cone {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach inst [loads_of $net] {
        if {[dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[output_term $inst] getNet]
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# OUTLINE
set points {}
foreach point [plan_die_points] {
  lappend points {*}[lmap value $point {format %.3f [plan_microns $value]}]
}
puts $out "die\t[join $points \t]"

# REGIONS BEHIND THE GATES
set classes [dict create]
foreach name $::clock_gate_names {
  set gate [regional_gate $name]
  dict set classes [$gate getName] gate
  puts $out [box_line gate $name $gate]
  set count 0
  foreach inst [clock_cone [[$gate findITerm GCLK] getNet]] {
    if {[[$inst getMaster] isBlock]} {
      puts $out [box_line macro_clock $name $inst]
      continue
    }
    dict set classes [$inst getName] $name
    incr count [is_register $inst]
  }
  puts "Picture: $name clocks $count registers"
}

# LANE REGISTERS
# The registers that launch onto the lane ports, found back through the
# output buffers and inverters
set lane_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d_data} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[is_register $driver]} {
      dict set classes [$driver getName] lane
      incr lane_count
      break
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
}
puts "Picture: $lane_count lane registers"

# CLK_TX TRUNK
# The trunk and its pads from the clk_tx port down to the gates, the lane
# registers and the tree of the other ungated registers
set trunk_nets [list [[$block findBTerm clk_tx] getNet]]
set front $trunk_nets
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach inst [loads_of $net] {
      set name [$inst getName]
      if {![regexp {^(clk_tx_|lanes_pad|free_pad)} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      dict set classes $name trunk
      puts $out [box_line trunk [regsub {\d+$} [regsub {^clk_tx_} $name ""] ""] $inst]
      lappend next [[output_term $inst] getNet]
    }
  }
  lappend trunk_nets {*}$next
  set front $next
}

set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [lsort -unique $trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {[$rect isVia]} {
        continue
      }
      puts $out [format "wire\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$net getName] [[$rect getTechLayer] getName] \
        [plan_microns [$rect xMin]] [plan_microns [$rect yMin]] [plan_microns [$rect xMax]] [plan_microns [$rect yMax]]]
    }
  }
}
puts "Picture: [llength [lsort -unique $trunk_nets]] trunk nets"

# EVERY OTHER INSTANCE
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out [box_line macro $name $inst]
    continue
  }
  if {[string match *PHYSICAL* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {^spare\d\d_} $name]} {
    set class spare
  } elseif {[dict exists $classes $name]} {
    set class [dict get $classes $name]
    if {$class in {trunk gate}} {
      continue
    }
  } elseif {[is_register $inst]} {
    set class register
  } else {
    set class cell
  }
  puts $out [box_line $class $name $inst]
}

# PLACEMENT REGIONS
# A layout with regions, such as the derivative's, gets their boxes drawn as outlines.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [format "region\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" [$region getName] \
      [plan_microns [$box xMin]] [plan_microns [$box yMin]] [plan_microns [$box xMax]] [plan_microns [$box yMax]]]
  }
}
close $out
