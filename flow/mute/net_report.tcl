# REPORT OF THE ECO'S NETS
# Each net whose pins the ECO stage changed, on the final routed database with its extracted parasitics at
# SS and FF: its routed length, its driver, the farthest load's Manhattan distance from the driver, the worst
# slew at its loads (the SS one) and the setup slack at its first load. Beside it, nets_pins.txt lists the cell
# pins of those nets with the cells' centres, for make mute-relay-check. A net without wires, a pin without a
# slew or a line that cannot be formed stops the report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/clock.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
set_propagated_clock [all_clocks]

# Routed length: the sum of the wire segments' long sides, vias left out
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "MUTE REPORT: net [$net getName] has no wires"
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  set length 0
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {![$rect isVia]} {
        set dx [expr {[$rect xMax] - [$rect xMin]}]
        set dy [expr {[$rect yMax] - [$rect yMin]}]
        set length [expr {$length + max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return $length
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

set names {}
set file [open $::env(MUTE_NETS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $file
if {$names eq ""} {
  error "MUTE REPORT: no nets in $::env(MUTE_NETS)"
}

# Each changed net's cell pins with the cells' centres, for make mute-relay-check
set pins_out [open [file join [file dirname $::env(MUTE_NET_REPORT)] nets_pins.txt] w]
puts $pins_out "# Cell pins of the nets whose pins the ECO changed: net, instance, pin, O (output) or I, cell centre (um)"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "MUTE REPORT: no net $name"
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set point [inst_point [$term getInst]]
    puts $pins_out [format "%s %s %s %s %.3f %.3f" $name [[$term getInst] getName] [[$term getMTerm] getName] \
      [expr {[$term isOutputSignal] ? "O" : "I"}] [expr {double([lindex $point 0]) / $dbu}] \
      [expr {double([lindex $point 1]) / $dbu}]]
  }
}
close $pins_out

set out [open $::env(MUTE_NET_REPORT) w]
puts $out "# Nets whose pins the ECO changed, final routed layout, slew and slack at SS (corner slow)"
puts $out [format "# %-34s %8s %8s %5s %-44s %8s %9s" net routed_um reach_um loads driver slew_ps slack_ps]
set longest 0
set far 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "MUTE REPORT: no net $name"
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  if {$driver eq ""} {
    error "MUTE REPORT: net $name has no driver"
  }
  if {$loads eq ""} {
    # A tie net whose last used input was taken off
    puts $out [format "%-36s %8s %8s %5d %-44s" $name - - 0 "[pin_name $driver] (no load left)"]
    continue
  }
  if {[string match "*dbBTerm" $driver]} {
    set driver_name [$driver getName]
    set driver_point [list [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  } else {
    set driver_name "[pin_name $driver] ([[[$driver getInst] getMaster] getName])"
    set driver_point [inst_point [$driver getInst]]
  }
  set reach 0
  set slew 0.0
  set pins {}
  foreach term $loads {
    if {[string match "*dbBTerm" $term]} {
      continue
    }
    set reach [expr {max($reach, [manhattan $driver_point [inst_point [$term getInst]]])}]
    lappend pins [get_pins [pin_name $term]]
  }
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "MUTE REPORT: no $property at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
  }
  set slack [get_property [lindex $pins 0] slack_max]
  if {![string is double -strict $slack]} {
    set slack unconstrained
  } else {
    set slack [format %.1f $slack]
  }
  set length [expr {double([routed_length $net]) / $dbu}]
  set reach_um [expr {double($reach) / $dbu}]
  set longest [expr {max($longest, $reach_um)}]
  if {$reach_um > 60.0} {
    incr far
  }
  puts $out [format "%-36s %8.1f %8.1f %5d %-44s %8.1f %9s" $name $length $reach_um [llength $loads] \
    $driver_name $slew $slack]
}
puts $out [format "# %d nets, farthest load %.1f um from its driver, %d nets with a load over 60 um" \
  [llength $names] $longest $far]
close $out
puts [format "MUTE REPORT: %d nets, farthest load %.1f um from its driver, %d over 60 um" [llength $names] $longest $far]
