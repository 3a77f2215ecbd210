source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] regions.tcl]
regions_guard_placement

# ROUTED SLEW REPAIR
# The ECO stage of the derivative, on the routed database. Repair before routing reads estimated wires, and
# the first routed layouts of this variant read up to 0.52 ns of slew at SS once extracted (limit 0.32 ns)
# on 178 pins: long nets of the shared unit's loader and the scan enable tree, which the flow's repair
# after the clock tree sees as constant, since it holds scan enable low. Here the routed wires are
# extracted, scan enable is freed, and repair_design mends every slew and capacitance miss on the extracted
# parasitics. Only the cells that it adds or sizes move, and only the nets whose pins changed or whose cells
# moved are routed again. The database before the repair is kept as 5_2_route_unrepaired.odb.
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route_unrepaired.odb]
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 5_route_repair.rpt] w]
proc note {line} {
  upvar report report
  puts "Route repair: $line"
  puts $report $line
}

proc extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slew_misses {} {
  return [sta::max_slew_violation_count]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}

# EXTRACTED WIRES, SCAN ENABLE FREE
extracted 5_2_route_before_repair
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
note "slew misses before the repair: [slew_misses] pins at the corners loaded"
source $::env(FASTROUTE_TCL)

# Pins over the slew limit, by name, from the report of the corners loaded
proc slew_violators {} {
  set path [file join $::env(REPORTS_DIR) 5_route_repair_slew.txt]
  report_check_types -max_slew -violators > $path
  set pins {}
  set reader [open $path]
  while {[gets $reader line] >= 0} {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $reader
  return [lsort -unique $pins]
}

# Cells that the flow may not use
proc barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# A weak inverter, buffer or flop that drives a net with a pin over the limit takes the smallest size of its
# kind and Vt with three times its drive. repair_design buffered such nets at their far end and left the long
# wire on the weak driver (an INVx1 over 136 um), one round after another, and left a flop that drives a
# long scan stitch as it was.
proc upsize_weak_drivers {pins} {
  set db [ord::get_db]
  set upsized 0
  set seen [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[dict exists $seen $inst] || [$inst isDoNotTouch]} {
        continue
      }
      dict set seen $inst 1
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF|SDFH|DFFHQN)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive fast vt]} {
        continue
      }
      foreach size {2 3 4 5 6 8 10 11 12 13 16 24} {
        if {$size < 3 * $drive} {
          continue
        }
        foreach suffix {"" f} {
          set candidate [$db findMaster ${kind}x${size}${suffix}_ASAP7_75t_$vt]
          if {$candidate ne "NULL" && ![barred [$candidate getName]]} {
            replace_cell [$inst getName] [$candidate getName]
            incr upsized
            break
          }
        }
        if {[[$inst getMaster] getName] ne $master} {
          break
        }
      }
    }
  }
  return $upsized
}

# A round: the start state, the repair on the extracted wires, legalization of the cells that it added or
# sized, and the routing of the nets that changed. Rounds repeat while misses are left, eight at most, since
# a rerouted net can read longer than the estimate that its repair used.
proc repair_round {round {kind slew}} {
  upvar report report
  set block [ord::get_db_block]
  # START STATE
  set start_pins [dict create]
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
  }
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }


  # REPAIR
  global_route -start_incremental
  if {$kind eq "hold"} {
    repair_timing -hold -hold_margin $::route_hold_margin
  } elseif {$kind eq "setup"} {
    repair_timing -setup -setup_margin $::route_setup_margin
  } else {
    # The extracted wires are those that sign-off reads, so a small margin serves. A larger one (20%) added
    # buffers on buffers, left more misses after six rounds, and cost 230 ps of setup.
    set violators [slew_violators]
    repair_design -slew_margin 10 -cap_margin 10
    note "round $round: [upsize_weak_drivers $violators] weak drivers of [llength $violators] pins over the limit upsized"
  }

  # Only new and sized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
      continue
    }
    if {[lindex [dict get $start_cells $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # NETS TO ROUTE
  set added 0
  set sized 0
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] location master
    if {$master ne [[$inst getMaster] getName]} {
      incr sized
    }
    if {$location ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  set reroute [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      dict set reroute $net 1
    }
  }
  foreach inst $moved {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute $net 1
      }
    }
  }
  foreach net [dict keys $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "round $round: $added cells added, $sized sized, [llength $moved] moved, [dict size $reroute] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  extracted 5_2_route_round$round

}

# RESET PORT NETS
# repair_design also buffers nets ahead of set and reset pins against switching neighbours, which no limit asks
# for, and puts one more buffer on the same wire in every round. The buffer trees from the reset ports, whose
# paths to in_ready have 280 ps inside the block, are held while the slew rounds run.
proc reset_port_nets {} {
  set nets {}
  set frontier [get_nets -of_objects [get_ports {rst_tx_n rst_bb_n rst_cfg_n}]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set frontier $next
  }
  return $nets
}
set held_nets [reset_port_nets]
set_dont_touch $held_nets
note "reset port nets held during the slew rounds: [llength $held_nets]"

# ROUNDS
for {set round 1} {$round <= 8 && [slew_misses] > 0} {incr round} {
  repair_round $round
  note "slew misses after round $round: [slew_misses] pins at the corners loaded"
  report_check_types -max_slew -violators
}
unset_dont_touch $held_nets
set_case_analysis 0 $scan_enable

# SETUP ON THE EXTRACTED WIRES
# The slew rounds buffer long nets without regard to timing and can stack buffers on a bounded reset path
# (rst_tx_n to in_ready has 280 ps inside the block). Ends with less than 10 ps of setup slack are repaired
# here, ahead of hold.
set ::route_setup_margin 10
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
note "worst setup slack before the setup pass: [format %.1f $setup_worst] ps"
if {$setup_worst < $::route_setup_margin} {
  repair_round setup setup
  note "worst setup slack after the setup pass: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, slew misses [slew_misses]"
}

# HOLD ON THE EXTRACTED WIRES
# Hold was repaired on estimated wires at the clock tree. Sign-off's extraction of the first layout of release
# 1.4 left a scan input 0.8 ps short at FF (scan_in[16] into chain 1's FIR), so ends with less than 3 ps on the
# extracted wires are padded here, with scan enable held low as sign-off's functional mode has it.
set ::route_hold_margin 3
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
note "worst hold slack before the hold pass: [format %.1f $hold_worst] ps"
if {$hold_worst < $::route_hold_margin} {
  repair_round hold hold
  note "worst hold slack after the hold pass: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, slew misses [slew_misses]"
}
close $report
