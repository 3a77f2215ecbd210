source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

# START STATE
# Each net's pins before the change, so that the nets whose pins change are found afterwards
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_status [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# FILLERS
# The filler cells go, as they did not stand during detailed routing, and are placed again at the end.
remove_fillers

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NAMES
# Registers, memories and clock gates keep their RTL names. The mapping suffix that synthesis adds to a
# register can differ between the two netlists.
proc stem {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  return $name
}

set by_stem [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set by_stem [stem [$inst getName]] $inst
  }
}

proc find_stem {name} {
  global by_stem
  if {![dict exists $by_stem $name]} {
    error "ECO: no instance $name in the layout"
  }
  return [dict get $by_stem $name]
}

set added_cells {}
set eco_nets [dict create]
set eco_index 0

proc new_net {name} {
  global block eco_nets
  if {![dict exists $eco_nets $name]} {
    set net [odb::dbNet_create $block "eco_net_[dict size $eco_nets]"]
    dict set eco_nets $name $net
  }
  return [dict get $eco_nets $name]
}

proc new_cell {master_name name} {
  global block db added_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_cells $inst
  return $inst
}

# The net that a reference of the patch names in the layout
proc find_net {reference} {
  global block eco_index
  set kind [lindex $reference 0]
  switch $kind {
    net {
      return [new_net [lindex $reference 1]]
    }
    pin {
      set term [[find_stem [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block "eco_net_q_[incr eco_index]"]
      }
      return [$term getNet]
    }
    layout {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        error "ECO: no net [lindex $reference 1] in the layout"
      }
      return $net
    }
    port {
      # Inputs enter through their port buffer.
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[output_term [[lindex $loads 0] getInst]] getNet]
      }
      return $net
    }
    const {
      set tie [new_cell [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] \
        "eco_tie_[incr eco_index]"]
      set net [odb::dbNet_create $block "eco_net_tie_$eco_index"]
      [$tie findITerm [expr {[lindex $reference 1] ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "ECO: unknown reference $reference"
}

# NEW REGISTERS
# Each takes the scan twin of its synthesized master. Clock and scan enable are joined once it has a place.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master connections
  lassign [scan_twin $master] twin inverted
  if {$twin eq "" || $inverted} {
    error "ECO: $name has no scan twin with the same output"
  }
  # The layout keeps the brackets of a register's name escaped, as the netlist reader wrote them.
  set inst [new_cell $twin [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  dict set by_stem [stem $name] $inst
  lappend new_registers [list $inst [lindex [dict get $connections CLK] 1]]
}

# COPIED CELLS
foreach cell $eco_cells {
  lassign $cell name master connections
  new_cell $master "eco_$name"
}
foreach register $eco_registers {
  lassign $register name master connections
  set inst [find_stem [stem $name]]
  dict for {pin reference} $connections {
    if {$pin ne "CLK" && [lindex $reference 0] ne "open"} {
      [$inst findITerm $pin] connect [find_net $reference]
    }
  }
}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [$block findInst "eco_$name"]
  dict for {pin reference} $connections {
    switch [lindex $reference 0] {
      open {}
      out {
        [$inst findITerm $pin] connect [new_net [lindex $reference 1]]
      }
      default {
        [$inst findITerm $pin] connect [find_net $reference]
      }
    }
  }
}

# CHANGED ENDPOINTS
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint owner pin reference
  set term [[find_stem $owner] findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    lappend old_nets [$term getNet]
  }
  $term disconnect
  $term connect [find_net $reference]
}
puts "ECO: [llength $new_registers] registers and [llength $eco_cells] cells added, [llength $eco_endpoints] pins reconnected"

# SWEEP
# Logic that now drives nothing goes, repair buffers included, until none is left.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]}]
}

proc net_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set destroyed [dict create]
set front $old_nets
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $destroyed $net]} {
      continue
    }
    if {![net_unloaded $net]} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_sweepable $driver]} {
      if {$driver eq ""} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
      }
      continue
    }
    set dead 1
    foreach term [output_terms $driver] {
      if {[$term getNet] ne "NULL" && ![net_unloaded [$term getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set outputs [lmap term [output_terms $driver] {$term getNet}]
    foreach term [input_terms $driver] {
      if {[$term getNet] ne "NULL"} {
        lappend next [$term getNet]
      }
    }
    lappend removed_cells [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict set destroyed $output 1
        odb::dbNet_destroy $output
      }
    }
  }
  set front [lsort -unique $next]
}
puts "ECO: [llength $removed_cells] cells swept"

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it connects to, repeated until the places settle,
# and the detailed placement then legalizes them.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set points [dict create]
foreach inst $added_cells {
  dict set points $inst {}
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq [$scan_enable getName]} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $points $neighbour]} {
          set point [dict get $points $neighbour]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [inst_point $neighbour]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set points $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added_cells {
  set point [dict get $points $inst]
  if {$point eq ""} {
    error "ECO: [$inst getName] connects to nothing placed"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new register joins the leaf net of its regional gate whose registers lie nearest, and the nearest
# scan enable net that already drives scan flops.
proc nearest_net {nets point} {
  set best ""
  set best_distance ""
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set distance [manhattan $point [inst_point [$term getInst]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

set enable_nets {}
foreach net [$block getNets] {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SE" && [scan_flop [$term getInst]]} {
      lappend enable_nets $net
      break
    }
  }
}

set joined_clock {}
foreach register $new_registers {
  lassign $register inst gate
  set gate_inst [find_stem $gate]
  set leaves [dict get [clock_sinks [[output_term $gate_inst] getNet]] leaves]
  set leaf_nets [lmap buffer $leaves {[output_term $buffer] getNet}]
  set clock [nearest_net $leaf_nets [inst_point $inst]]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [nearest_net $enable_nets [inst_point $inst]]
  lappend joined_clock [list [$inst getName] [$clock getName]]
}

# SCAN CHAIN
# The new registers go at the end of the chain of their gate region whose last flop lies nearest, in order
# of distance from it, and that chain's scan output moves to the last of them.
proc read_chains {path} {
  set chains {}
  set header {}
  set flops {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[string match "chain *" $line]} {
      if {$flops ne ""} {
        lappend chains $chain $flops
      }
      set chain $line
      set flops {}
    } elseif {[string trim $line] ne ""} {
      lappend flops [string trim $line]
    }
  }
  lappend chains $chain $flops
  close $file
  return [list $header $chains]
}

lassign [read_chains $::env(ECO_CHAINS_IN)] chain_header chains
set gates [lsort -unique [lmap register $new_registers {lindex $register 1}]]
if {[llength $gates] != 1} {
  error "ECO: new registers behind [llength $gates] gates"
}
set gate [lindex $gates 0]
set centre [list 0 0]
foreach register $new_registers {
  set point [inst_point [lindex $register 0]]
  set centre [list [expr {[lindex $centre 0] + [lindex $point 0] / [llength $new_registers]}] \
    [expr {[lindex $centre 1] + [lindex $point 1] / [llength $new_registers]}]]
}
set best ""
foreach {chain flops} $chains {
  lassign $chain - index - - clock chain_gate length
  if {$chain_gate ne $gate || $length + [llength $new_registers] > 400} {
    continue
  }
  set last [$block findInst [lindex $flops end]]
  if {$last eq "NULL"} {
    set last [find_stem [stem [lindex $flops end]]]
  }
  set distance [manhattan $centre [inst_point $last]]
  if {$best eq "" || $distance < $best_distance} {
    set best $index
    set best_distance $distance
    set best_last $last
  }
}
if {$best eq ""} {
  error "ECO: no scan chain of $gate has room for [llength $new_registers] flops"
}

set order {}
set left [lmap register $new_registers {lindex $register 0}]
set previous $best_last
while {[llength $left] > 0} {
  set nearest [lindex [lsort -integer -index 1 [lmap inst $left \
    {list $inst [manhattan [inst_point $previous] [inst_point $inst]]}]] 0 0]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set previous $nearest
}

proc output_net {inst} {
  global block
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$term getNet]
}

# The scan output is reached from the last flop through port buffers only.
set port [$block findBTerm "scan_out\[$best\]"]
set sink $port
set net [$port getNet]
while {[set driver [driver_of $net]] ne "" && $driver ne $best_last} {
  set sink [lindex [input_terms $driver] 0]
  set net [$sink getNet]
}
set net [output_net $best_last]
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [output_net $inst]
}
$sink disconnect
$sink connect $net

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file [join $chain_header "\n"]
foreach {chain flops} $chains {
  lassign $chain - index input output clock chain_gate length
  if {$index == $best} {
    set length [expr {$length + [llength $order]}]
    lappend flops {*}[lmap inst $order {string map {\\ {}} [$inst getName]}]
  }
  puts $chain_file [format "chain %d %s %s %s %s %d" $index $input $output $clock $chain_gate $length]
  foreach flop $flops {
    puts $chain_file "  $flop"
  }
}
close $chain_file
puts "ECO: [llength $order] flops appended to scan chain $best"

# LEGAL PLACES
# Only the new cells move: every other cell is locked around the detailed placement.
set added [dict create]
foreach inst $added_cells {
  dict set added $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins differ from the start
proc changed_nets {} {
  global block start_pins
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# REPAIR OF THE CHANGED PATHS
# Only the new cells and the nets whose pins changed may be sized or buffered, so every other cell and net is
# held as it stands. The clock and scan enable nets that the new registers joined are held too. The
# constraints are read as the tree's repair read them.
set ::clock_tree_built 1
set ::HOLD_SCAN_ENABLE 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set open_nets [dict create]
foreach net [changed_nets] {
  dict set open_nets $net 1
}
foreach register $new_registers {
  set inst [lindex $register 0]
  dict unset open_nets [[$inst findITerm CLK] getNet]
  dict unset open_nets [[$inst findITerm SE] getNet]
}
foreach inst [$block getInsts] {
  if {![dict exists $added $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets $net]} {
    $net setDoNotTouch 1
  }
}
repair_design_helper
repair_timing_helper
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells that the repair added join the change, and are legalized with it.
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![dict exists $added $inst]} {
    dict set added $inst 1
    lappend added_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# NETS TO ROUTE
# A net is routed again when its pins changed or a cell on it moved. Its old wires go.
set rerouted [changed_nets]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $rerouted] nets to route"

global_route -end_incremental

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RECORDS
# Cells against the start, by name, with the filler cells left out
proc is_filler {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

set final_names [dict create]
set file [open $report_dir/cells_added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  dict set final_names $name 1
  if {![dict exists $start_status $name] && ![is_filler $master_name]} {
    puts $file "$name $master_name"
  }
}
close $file
set file [open $report_dir/cells_removed.txt w]
dict for {name master_name} $start_masters {
  if {![dict exists $final_names $name] && ![is_filler $master_name]} {
    puts $file "$name $master_name"
  }
}
close $file
set file [open $report_dir/nets_rerouted.txt w]
foreach net $rerouted {
  puts $file [$net getName]
}
close $file
set file [open $report_dir/clock_joins.txt w]
foreach join $joined_clock {
  puts $file [join $join]
}
close $file

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO: done"
