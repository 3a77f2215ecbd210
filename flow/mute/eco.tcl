source $::env(SCRIPTS_DIR)/load.tcl
load_design mute_start.odb mute_start.sdc
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(MUTE_REPORTS)
file mkdir $report_dir

# START STATE
# Each net's pins and each cell's place and master before the change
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
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# CLOCK ARRIVALS BEFORE THE CHANGE
# Late arrivals at SS on the extracted wires of release 1.2, for the choice of the new flops' leaf nets
set ::clock_tree_built 1
read_sdc $::env(MUTE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MUTE_START_SPEF)
}
set_propagated_clock [all_clocks]

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "MUTE: no arrival at [get_full_name $pin]"
  }
  return $value
}

set tx_arrivals [dict create]
foreach pin [all_registers -rise_clock clk_tx -edge_triggered -clock_pins] {
  dict set tx_arrivals [get_full_name $pin] [late_arrival $pin]
}
set tx_earliest [tcl::mathfunc::min {*}[dict values $tx_arrivals]]
set tx_latest [tcl::mathfunc::max {*}[dict values $tx_arrivals]]
puts [format "MUTE: clk_tx sinks %d, late arrivals at SS %.1f to %.1f ps, spread %.1f ps" \
  [dict size $tx_arrivals] $tx_earliest $tx_latest [expr {$tx_latest - $tx_earliest}]]

# NAMED POINTS
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "MUTE: no instance $name in the layout"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "MUTE: no net $name in the layout"
  }
  return $net
}

# A register by its RTL name; the layout adds the mapping suffix and escapes the brackets.
proc find_register {name} {
  set pattern "[string map {\[ \\\[ \] \\\]} $name]\$*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "MUTE: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
  global dbu
  return [format "%.1f %.1f" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# SPARE ISLANDS
set spares [dict create]
set island_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare(\d+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> island slot kind]} {
    dict lappend spares $kind [list [scan $island %d] [scan $slot %d] $inst]
    dict lappend island_cells [scan $island %d] [inst_point $inst]
  }
}
set island_points [dict create]
dict for {island points} $island_cells {
  dict set island_points $island [centre $points]
}
puts "MUTE: [dict size $island_points] spare islands"

set used {}

# How far an island lies from the pins that a cell joins: the farthest pin first, then the sum over all
proc island_cost {island points} {
  global island_points
  set far 0
  set sum 0
  foreach point $points {
    set distance [manhattan $point [dict get $island_points $island]]
    set far [expr {max($far, $distance)}]
    incr sum $distance
  }
  return [expr {$far * 1000.0 + $sum}]
}

# A list of points from one point or a list of them
proc point_list {points} {
  if {[llength [lindex $points 0]] == 1} {
    return [list $points]
  }
  return $points
}

# The free spare of a kind in the island nearest the points (the pins that it joins), the lowest slot first
proc take_spare {kind points function} {
  global spares island_points used
  set points [point_list $points]
  set best ""
  foreach spare [lsort -integer -index 1 [lsort -integer -index 0 [dict get $spares $kind]]] {
    lassign $spare island slot inst
    set cost [island_cost $island $points]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "MUTE: no free $kind spare left for $function"
  }
  lassign $best island slot inst
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  lappend used [list $island $kind $inst $function]
  puts "MUTE: take [$inst getName] at [microns [dict get $island_points $island]] for $function"
  $inst setDoNotTouch 0
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] mute_$name]
  if {$net eq "NULL"} {
    error "MUTE: net mute_$name exists"
  }
  return $net
}

proc as_net {reference} {
  if {[string match "*_p_odb__dbNet" $reference]} {
    return $reference
  }
  return [find_net $reference]
}

proc join_pin {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "MUTE: [$inst getName] has no pin $pin"
  }
  $term disconnect
  $term connect $net
}

# A spare gate for one function: its inputs join the given nets, and its output drives a new net that takes
# over the given load pins. It stands in the island nearest the cells that it joins.
proc gate {function kind inputs {loads {}} {near {}}} {
  set points {}
  foreach {pin reference} $inputs {
    set driver [driver_of [as_net $reference]]
    if {$driver ne ""} {
      lappend points [inst_point $driver]
    }
  }
  foreach inst [concat [lmap load $loads {lindex $load 0}] $near] {
    lappend points [inst_point $inst]
  }
  return [wire_gate $function [take_spare $kind $points $function] $inputs $loads]
}

# Joins a spare taken before its inputs existed
proc wire_gate {function inst inputs {loads {}}} {
  foreach {pin reference} $inputs {
    join_pin $inst $pin [as_net $reference]
  }
  set output [new_net $function]
  [output_term $inst] connect $output
  foreach load $loads {
    join_pin {*}$load $output
  }
  return $output
}

# A two-input NAND, a two-input NOR or an inverter, on the cell of the nearest island that can serve it.
# Unused inputs stay on the island's tie-low cell:
#   nand  NAND2 (A B), AOI21 (A1 A2, B low), OAI21 (A1 B, A2 low)
#   nor   NOR2 (A B), AOI21 (A1 and A2 joined, B)
#   inv   INVx2 (A), NAND2 or NOR2 (A and B joined)
set logic_forms {
  nand {nand2x1 {A B} aoi21x1 {A1 A2} oai21x1 {A1 B}}
  nor  {nor2x1 {A B} aoi21x1 {{A1 A2} B}}
  inv  {invx2 {A} nand2x1 {{A B}} nor2x1 {{A B}}}
}

proc logic {function op inputs {loads {}} {near {}}} {
  set points {}
  foreach reference $inputs {
    set driver [driver_of [as_net $reference]]
    if {$driver ne ""} {
      lappend points [inst_point $driver]
    }
  }
  foreach inst [concat [lmap load $loads {lindex $load 0}] $near] {
    lappend points [inst_point $inst]
  }
  return [wire_logic $function [reserve_logic $function $op $points] $inputs $loads]
}

# The cell of the island nearest the points that can serve a function, taken before its inputs exist
proc reserve_logic {function op points} {
  global logic_forms spares
  set points [point_list $points]
  set best ""
  foreach {kind pins} [dict get $logic_forms $op] {
    foreach spare [dict get $spares $kind] {
      set cost [island_cost [lindex $spare 0] $points]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $kind $pins $cost]
      }
    }
  }
  if {$best eq ""} {
    error "MUTE: no free cell for $function"
  }
  lassign $best kind pins
  return [list [take_spare $kind $points $function] $pins]
}

proc wire_logic {function reserved inputs {loads {}}} {
  lassign $reserved inst pins
  set connections {}
  foreach group $pins reference $inputs {
    foreach pin $group {
      lappend connections $pin $reference
    }
  }
  return [wire_gate $function $inst $connections $loads]
}

# CLOCKS
# Each new flop takes the leaf net of the shared gate's tree, by a stub to the nearest of its sinks, among the
# leaves whose sinks all arrive at least 10 ps inside the clk_tx arrivals at SS.
set margin 10.0
set gate_net [[output_term [regional_gate u_cg_common]] getNet]
set leaves {}
foreach leaf [dict get [clock_sinks $gate_net] leaves] {
  set net [[output_term $leaf] getNet]
  set arrivals {}
  set points {}
  foreach term [$net getITerms] {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[dict exists $tx_arrivals $name]} {
      lappend arrivals [dict get $tx_arrivals $name]
      lappend points [inst_point [$term getInst]]
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  if {$early >= $tx_earliest + $margin && $late <= $tx_latest - $margin} {
    lappend leaves [list $net $points $early $late]
  }
}
puts "MUTE: [llength $leaves] leaf nets of the shared gate within the margin"

# Whether such a leaf has a sink within 35 um of an island
proc near_leaf {island} {
  global leaves island_points dbu
  foreach leaf $leaves {
    foreach sink [lindex $leaf 1] {
      if {[manhattan $sink [dict get $island_points $island]] <= 35 * $dbu} {
        return 1
      }
    }
  }
  return 0
}

# The free spare flop nearest a point, in the islands near such a leaf
proc take_flop {point function} {
  global spares island_points
  set best ""
  foreach spare [dict get $spares sdfhx1] {
    if {![near_leaf [lindex $spare 0]]} {
      continue
    }
    set distance [manhattan $point [dict get $island_points [lindex $spare 0]]]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "MUTE: no spare flop near a leaf of the shared gate for $function"
  }
  return [take_spare sdfhx1 [dict get $island_points [lindex $best 0]] $function]
}

# The nearest island to a point that has one of the kinds free, as {kind distance}
proc nearest_kind {point kinds} {
  global spares island_points
  set best ""
  foreach kind $kinds {
    foreach spare [dict get $spares $kind] {
      set distance [manhattan $point [dict get $island_points [lindex $spare 0]]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $kind $distance]
      }
    }
  }
  if {$best eq ""} {
    error "MUTE: none of $kinds is free"
  }
  return [lindex $best 0]
}

# Spare buffers that carry a net from a source cell to far cells: each the free BUFx2 within 55 um of the
# cell before that lies nearest the farthest of them, until every far cell is within 55 um. Returns the net
# that reaches them.
proc farthest {point insts} {
  set far 0
  foreach inst $insts {
    set far [expr {max($far, [manhattan $point [inst_point $inst]])}]
  }
  return $far
}

proc relay_chain {net source targets function} {
  global spares used dbu
  set reach [expr {55 * $dbu}]
  set point [inst_point $source]
  set relay 0
  while {[farthest $point $targets] > $reach} {
    set best ""
    foreach spare [dict get $spares bufx2] {
      set spare_point [inst_point [lindex $spare 2]]
      set distance [farthest $spare_point $targets]
      if {[manhattan $point $spare_point] > $reach || $distance >= [farthest $point $targets]} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $spare $distance]
      }
    }
    if {$best eq ""} {
      error "MUTE: no spare buffer within reach on the way for $function"
    }
    set spare [lindex $best 0]
    lassign $spare island slot buffer
    dict set spares bufx2 [lsearch -all -inline -not -exact [dict get $spares bufx2] $spare]
    lappend used [list $island bufx2 $buffer "$function.[incr relay]"]
    puts "MUTE: take [$buffer getName] at [microns [inst_point $buffer]] for $function.$relay"
    $buffer setDoNotTouch 0
    set point [inst_point $buffer]
    join_pin $buffer A $net
    set net [new_net $function.$relay]
    [output_term $buffer] connect $net
  }
  return $net
}

# EXISTING NETS
# Address decode and read terms of the register file, its reset, and the apply strobe. The write strobe
# and the read value terms are late (perform follows the loader, and the register multiplexer is deep), so
# the gates after them are taken first, next to their drivers and loads.
set address_high_zero   u_common._1787_   ;# address bits 15:14 and 9:8 zero
set address_mid_zero    u_common._1788_   ;# address bits 13:10 zero
set address_bit_six     u_common._1440_   ;# address bit 6
set address_bit_seven_n u_common._0330_   ;# address bit 7 low
set word_one            u_common._2986_   ;# address bits 5:2 equal 1
set word_eight_n        u_common._3024_   ;# address bits 5:2 not 8
set read_register       u_common._3018_   ;# register space read, the qualifier of every register value term
set read_register_n     u_common._3058_   ;# the same, inverted (an INVx2 of it)
set inject_space        u_common._1975_   ;# ERROR_INJECT addressed
set write_performed     u_common._1790_   ;# write performed
set reset               net3717           ;# clk_tx reset
set apply_n             net1962           ;# apply strobe, low
set data_n {u_common._0161_ u_common._0162_ u_common._0163_ u_common._0164_}

# Inject terms of read-data bits 3:0: the ERROR_INJECT bit and the inject space at two inputs of one gate
set inject_terms {0 u_common._3000_ {A2 A3} 1 u_common._3029_ {A1 A2} 2 u_common._3041_ {A1 A2} 3 u_common._3053_ {A1 A2}}
# Value terms of read-data bits 14:11, ahead of the load strobe, each with its one load
set read_values {11 u_common._3140_ 12 u_common._3150_ 13 u_common._3160_ 14 u_common._3170_}

# LANE BLANKING GATES
foreach chain {0 1 2 3} {
  set enable [find_net u_chain$chain._01932_]
  set loads {}
  foreach term [$enable getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list [$term getInst] [[$term getMTerm] getName]]
    }
  }
  if {[llength $loads] != 1} {
    error "MUTE: lane blanking net of chain $chain has [llength $loads] loads"
  }
  set point [centre [list [inst_point [driver_of $enable]] [inst_point [lindex $loads 0 0]]]]
  set blanks($chain) [take_spare ao22x1 $point "lane_blank$chain"]
  set blank_enable($chain) $enable
  set blank_load($chain) [lindex $loads 0]
}

# LATE READ GATES
# APPLIED bits 14:11 join the value terms at their loads, AO221 cells: each load's input takes
# value | (register read qualifier & word 8 & applied). An AO22 does this in one stage after the qualified
# select, as the qualified value term itself has one (a NOR after the inverted qualifier). Where an XOR2 is free
# nearer the load than any AO22, it joins the value term and NOR2(select low, applied low) as OR, since the
# value term is zero at word 8. These gates are taken first, so that they get the islands nearest their loads.
# The bit whose load has the least setup slack at SS in release 1.2 takes its gate first.
set by_slack {}
foreach {bit value} $read_values {
  set net [find_net $value]
  set load [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set slack [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slack_max]
  if {![string is double -strict $slack]} {
    error "MUTE: no setup slack at the load of $value"
  }
  lappend by_slack [list $bit $slack]
}
foreach entry [lsort -real -index 1 $by_slack] {
  set bit [lindex $entry 0]
  set value [find_net [dict get $read_values $bit]]
  set load [lindex [lmap term [$value getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set load [list [$load getInst] [[$load getMTerm] getName]]
  puts [format "MUTE: read-data bit %d, slack at its value term's load %.1f ps" $bit [lindex $entry 1]]
  set point [inst_point [lindex $load 0]]
  set kind [nearest_kind $point {ao22x1 xor2x1}]
  set gate [take_spare $kind $point read_value$bit]
  set read_gates($bit) [list $gate $value $load $kind]
  if {$kind eq "xor2x1"} {
    set term_gate($bit) [reserve_logic read_term$bit nor [inst_point $gate]]
  }
}

# The shared first factor of their second products, late after the register read qualifier, stands next to the
# inverted qualifier's driver and the four gates.
set select_points [list [inst_point [driver_of [find_net $read_register_n]]]]
foreach {bit value} $read_values {
  lappend select_points [inst_point [lindex $read_gates($bit) 0]]
}
set read_select_gate [reserve_logic read_select nor $select_points]
if {[array names term_gate] ne ""} {
  set read_select_n_gate [take_spare invx2 $select_points read_select_n]
}

# DECODE OF MUTE AT 0x0044
# Next to the address flops, taken after the read gates since the address decode is late too. The decoded
# space has loads all over the register file, so it is driven from two INVx2 cells.
set upper_zero_n [logic decode_upper nand [list $address_high_zero $address_mid_zero]]
set bit_six_n    [logic decode_six nand [list $address_bit_six $address_bit_seven_n]]
set upper        [logic decode_page nor [list $upper_zero_n $bit_six_n]]
set space_n      [logic decode_space_n nand [list $upper $word_one]]
set space        [gate decode_space invx2 [list A $space_n]]
set space_far_n  [gate decode_space_far_n invx2 [list A $space]]

# The pending mute's write terms are late too, since the write strobe follows the loader: they stand next to
# the strobe's driver.
set write_point [inst_point [driver_of [find_net $write_performed]]]
set write_n_gate [reserve_logic pending_write_n nand $write_point]
set write_load_gate [reserve_logic pending_write_load nor $write_point]
set write_load_n_gate [take_spare invx2 $write_point pending_write_load_n]
set write_reset_gate(0) [reserve_logic pending_write_reset0 nand $write_point]
set write_reset_gate(1) [reserve_logic pending_write_reset1 nand $write_point]

# NEW FLOPS
# Pending and applied mute stand in the islands nearest the register file, near a leaf of the shared gate's
# tree. Each pending flop takes an island of its own, whose XOR2 gives its next state from two NOR2 terms
# (or, with no such island left, the nearest free flop and XOR2).
set register_points {}
foreach inst [$block getInsts] {
  if {[string match "u_common.u_regs.*" [$inst getName]]} {
    lappend register_points [inst_point $inst]
  }
}
set register_file [centre $register_points]
puts "MUTE: register file centre [microns $register_file]"

foreach chain {0 1 2 3} {
  set best ""
  foreach spare [dict get $spares sdfhx1] {
    set island [lindex $spare 0]
    if {[lsearch -index 0 [dict get $spares xor2x1] $island] < 0 || ![near_leaf $island]} {
      continue
    }
    set distance [manhattan $register_file [dict get $island_points $island]]
    if {$best eq "" || $distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set flops(pending,$chain) [take_flop $register_file "pending_mute\[$chain\]"]
  } else {
    set flops(pending,$chain) [take_spare sdfhx1 [dict get $island_points $best] "pending_mute\[$chain\]"]
  }
  set point [inst_point $flops(pending,$chain)]
  set next_gate($chain) [take_spare xor2x1 $point pending_next$chain]
  set load_gate($chain) [reserve_logic pending_load$chain nor \
    [list $point [inst_point [driver_of [find_net [lindex $data_n $chain]]]]]]
  set hold_gate($chain) [reserve_logic pending_hold$chain nor $point]
}
foreach chain {0 1 2 3} {
  set flops(applied,$chain) [take_flop $register_file "applied_mute\[$chain\]"]
}
foreach key [array names flops] {
  lassign [split $key ,] kind chain
  set outputs($kind,$chain) [new_net ${kind}_n$chain]
  [$flops($key) findITerm QN] connect $outputs($kind,$chain)
}

# GATES THAT READ MUTE
# One OAI21 per read-data bit 3:0, next to the gate that reads ERROR_INJECT (see READ-BACK OF MUTE)
foreach {bit term_net pins} $inject_terms {
  set point [inst_point [driver_of [find_net $term_net]]]
  set either_gate($bit) [take_spare oai21x1 $point read_either$bit]
  set inject_gate($bit) [reserve_logic read_inject_n$bit nand [list $point [inst_point $either_gate($bit)]]]
}

# Each applied flop's select is an AO22 within 55 um of the flop, given to the flop with the fewest such
# AO22 first. A flop left without one gets a select of NOR2 and XOR2 cells (see APPLIED MUTE).
set options {}
foreach chain {0 1 2 3} {
  set near {}
  foreach spare [dict get $spares ao22x1] {
    if {[manhattan [inst_point $flops(applied,$chain)] [dict get $island_points [lindex $spare 0]]] <= 55 * $dbu} {
      lappend near [lindex $spare 2]
    }
  }
  lappend options [list $chain $near]
}
while {$options ne ""} {
  set options [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $options]
  lassign [lindex $options 0] chain near
  set options [lrange $options 1 end]
  if {$near eq ""} {
    continue
  }
  set flop_point [inst_point $flops(applied,$chain)]
  set inst [lindex [lsort -command [list apply {{point a b} {
    expr {[manhattan $point [inst_point $a]] - [manhattan $point [inst_point $b]]}}} $flop_point] $near] 0]
  set island [scan [lindex [split [$inst getName] _] 0] spare%d]
  set select_gate($chain) [take_spare ao22x1 [dict get $island_points $island] applied_select_n$chain]
  set options [lmap option $options {list [lindex $option 0] [lsearch -all -inline -not -exact [lindex $option 1] $inst]}]
}

# PENDING MUTE
# next = reset ? 0 : write ? data : pending, with write = write_performed & space. The two cases exclude each
# other, so an XOR2 joins them as OR:
#   load = write & !reset & data    = NOR(INV(NOR(write low, reset)), data low)
#   hold = !write & !reset & pending = NOR(NAND(write low, reset low), pending low)
set reset_tap   [gate reset_tap bufx2 [list A $reset]]
set reset_n_tap [logic reset_n_tap inv [list $reset_tap]]
set write_n      [wire_logic pending_write_n $write_n_gate [list $write_performed $space]]
set write_load   [wire_logic pending_write_load $write_load_gate [list $write_n $reset_tap]]
set write_load_n [wire_gate pending_write_load_n $write_load_n_gate [list A $write_load]]
# write | reset drives the hold terms of two chains from each of two NAND2.
foreach half {0 1} {
  set write_reset($half) [wire_logic pending_write_reset$half $write_reset_gate($half) [list $write_n $reset_n_tap]]
}
foreach chain {0 1 2 3} {
  set flop $flops(pending,$chain)
  set load [wire_logic pending_load$chain $load_gate($chain) [list $write_load_n [lindex $data_n $chain]]]
  set hold [wire_logic pending_hold$chain $hold_gate($chain) [list $write_reset([expr {$chain / 2}]) $outputs(pending,$chain)]]
  wire_gate pending_next$chain $next_gate($chain) [list A $load B $hold] [list [list $flop D]]
}

# APPLIED MUTE
# next = reset ? 0 : apply ? pending : applied. Where the flop has an AO22 within 55 um, it selects and a NOR2
# adds the reset. Elsewhere two NOR2 form (apply & !reset & pending) and (!apply & !reset & applied) from
# the flops' inverted outputs and two shared NAND2 terms, and an XOR2 joins them as OR, since they exclude
# each other.
set apply_tap   [logic apply_tap inv [list $apply_n]]
set apply_n_tap [logic apply_n_tap inv [list $apply_tap]]
foreach chain {0 1 2 3} {
  set flop $flops(applied,$chain)
  if {[info exists select_gate($chain)]} {
    set select_n [wire_gate applied_select_n$chain $select_gate($chain) \
      [list A1 $apply_tap A2 $outputs(pending,$chain) B1 $apply_n_tap B2 $outputs(applied,$chain)]]
    logic applied_next$chain nor [list $select_n $reset_tap] [list [list $flop D]]
    continue
  }
  if {![info exists load_reset_n]} {
    set load_reset_n [logic applied_load_reset_n nand [list $apply_tap $reset_n_tap] {} [list $flop]]
    set hold_reset_n [logic applied_hold_reset_n nand [list $apply_n_tap $reset_n_tap] {} [list $flop]]
  }
  set load [logic applied_load$chain nor [list $load_reset_n $outputs(pending,$chain)] {} [list $flop]]
  set hold [logic applied_hold$chain nor [list $hold_reset_n $outputs(applied,$chain)] {} [list $flop]]
  gate applied_next$chain xor2x1 [list A $load B $hold] [list [list $flop D]]
}

# READ-BACK OF MUTE
# Read-data bits 3:0 read ERROR_INJECT through an AO32 whose AND part holds a read qualifier, the inject space
# and the inject bit. Both of those two inputs take (inject space & inject bit) | (MUTE space & pending mute),
# so the qualifier covers MUTE too:
#   OAI21(MUTE space low, pending low, NAND2(inject space, inject bit))
# The inject space reaches the four NAND2 through one spare buffer, so that its present loads keep their slew.
set inject_gates {}
foreach {bit term_net pins} $inject_terms {
  lappend inject_gates [driver_of [find_net $term_net]]
}
set inject_tap [gate read_inject_space bufx2 [list A $inject_space] {} $inject_gates]
foreach {bit term_net pins} $inject_terms {
  set inst [driver_of [find_net $term_net]]
  set inject_bit [[$inst findITerm [lindex $pins 1]] getNet]
  if {[[$inst findITerm [lindex $pins 0]] getNet] ne [find_net $inject_space]} {
    error "MUTE: [$inst getName]/[lindex $pins 0] is not on the inject space"
  }
  set inject_loads [list [list $inst [lindex $pins 0]] [list $inst [lindex $pins 1]]]
  set inject_n [wire_logic read_inject_n$bit $inject_gate($bit) [list $inject_tap $inject_bit]]
  wire_gate read_either$bit $either_gate($bit) [list A1 $space_far_n A2 $outputs(pending,$bit) B $inject_n] \
    $inject_loads
}

# LANE BLANKING
# The applied flop's output reaches each chain's blanking gate through spare buffers, each in the island with
# a free BUFx2, within 55 um of the cell before, that lies nearest the blanking gate.
foreach chain {0 1 2 3} {
  set blank $blanks($chain)
  set net [relay_chain $outputs(applied,$chain) $flops(applied,$chain) $blank lane_relay$chain]
  join_pin $blank A1 $blank_enable($chain)
  join_pin $blank A2 $net
  set output [new_net lane_enable$chain]
  [output_term $blank] connect $output
  join_pin {*}$blank_load($chain) $output
}

# READ-BACK OF THE APPLIED MUTE
# Each read gate's second product is (register read qualifier & word 8) & applied. The first factor is one
# NOR2 of the inverted qualifier and word 8 low, shared by the four bits; the second an INVx2 of the applied
# flop's output.
set merge_gates [lmap {bit value} $read_values {lindex $read_gates($bit) 0}]
set read_select [wire_logic read_select $read_select_gate [list $read_register_n $word_eight_n]]
if {[info exists read_select_n_gate]} {
  set read_select_n [wire_gate read_select_n $read_select_n_gate [list A $read_select]]
}
foreach {bit value} $read_values {
  lassign $read_gates($bit) inst value load kind
  set chain [expr {$bit - 11}]
  if {$kind eq "xor2x1"} {
    set term [wire_logic read_term$bit $term_gate($bit) [list $read_select_n $outputs(applied,$chain)]]
    wire_gate read_value$bit $inst [list A $value B $term] [list $load]
    continue
  }
  set applied [gate read_applied$bit invx2 [list A $outputs(applied,$chain)] {} [list $inst]]
  wire_gate read_value$bit $inst [list A1 $value A2 $value B1 $read_select B2 $applied] [list $load]
}

# RELAYS
# Each pin that a net of a used spare gains must lie within 58 um of the net's driver or of a pin that was on
# the net in release 1.2, whose wire was there before. Pins beyond that go in groups whose cells lie within
# 40 um of each other, and each group gets a chain of spare BUFx2 relays from the nearest such cell, so that
# the last relay lies within 55 um of every cell of the group. The islands' tie cells do not count. The pass
# runs before the slew repair and again after it, since its buffers take over loads.
set relay_limit [expr {58 * $dbu}]
set relay_count 0

proc is_tie {inst} {
  return [string match "spare*_tie*" [$inst getName]]
}

proc term_key {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# The net's driver and pins of release 1.2, and its other pins beyond the limit of all of them
proc far_pins {net} {
  global start_pins relay_limit
  set base_keys {}
  if {[dict exists $start_pins [$net getName]]} {
    set base_keys [dict get $start_pins [$net getName]]
  }
  set reference {}
  set others {}
  foreach term [$net getITerms] {
    if {[is_tie [$term getInst]] || [[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal] || [term_key $term] in $base_keys} {
      lappend reference $term
    } else {
      lappend others $term
    }
  }
  set far {}
  foreach term $others {
    if {$reference eq "" || [group_gap $reference [list $term]] > $relay_limit} {
      lappend far $term
    }
  }
  return [list $reference $far]
}

# The nearest pair of cells of two groups, as {distance term term}
proc nearest_pair {a b} {
  set best ""
  foreach one $a {
    set point [inst_point [$one getInst]]
    foreach two $b {
      set distance [manhattan $point [inst_point [$two getInst]]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $one $two]
      }
    }
  }
  return $best
}

proc group_gap {a b} {
  return [lindex [nearest_pair $a $b] 0]
}

# Single linkage: any two groups with cells within the limit join, until none do.
proc link_groups {groups limit} {
  set joined 1
  while {$joined} {
    set joined 0
    for {set i 0} {$i < [llength $groups] && !$joined} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$joined} {incr j} {
        if {[group_gap [lindex $groups $i] [lindex $groups $j]] <= $limit} {
          set merged [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
          set joined 1
        }
      }
    }
  }
  return $groups
}

proc relay_far_pins {} {
  global used relay_count dbu
  set nets {}
  foreach use $used {
    foreach term [[lindex $use 2] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    lassign [far_pins $net] reference far
    if {$far eq ""} {
      continue
    }
    if {[lsearch -exact [lmap term $reference {$term isOutputSignal}] 1] < 0} {
      error "MUTE: net [$net getName] has pins beyond reach and no driver"
    }
    foreach group [link_groups [lmap term $far {list $term}] [expr {40 * $dbu}]] {
      foreach term $group {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
          error "MUTE: clock pin [term_key $term] beyond reach on [$net getName]"
        }
      }
      lassign [nearest_pair $reference $group] distance from to
      set name relay[incr relay_count]
      puts [format "MUTE: %s for %d pins of %s from %s, %.1f um to %s" $name [llength $group] [$net getName] \
        [term_key $from] [expr {double($distance) / $dbu}] [term_key $to]]
      set output [relay_chain $net [$from getInst] [lmap term $group {$term getInst}] $name]
      foreach term $group {
        $term disconnect
        $term connect $output
      }
    }
  }
}

# CLOCKS
set clock_joins {}
foreach key [lsort [array names flops]] {
  set flop $flops($key)
  set best ""
  foreach leaf $leaves {
    lassign $leaf net points early late
    foreach point $points {
      set distance [manhattan $point [inst_point $flop]]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  lassign $best net points early late
  join_pin $flop CLK $net
  lappend clock_joins [list [$flop getName] [$net getName] [format %.1f [expr {double($best_distance) / $dbu}]] \
    [format %.1f $early] [format %.1f $late]]
}

# SCAN CHAINS
# Each new flop is stitched in after the nearest flop of a chain of the shared gate, with that flop's scan
# enable. The chain file follows.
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

proc chain_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "MUTE: no scan flop $name in the layout"
  }
  return $inst
}

lassign [read_chains $::env(MUTE_CHAINS_IN)] chain_header chains
set chains [dict create {*}$chains]
set common_gate [[regional_gate u_cg_common] getName]

foreach key [lsort [array names flops]] {
  set flop $flops($key)
  set best ""
  dict for {chain names} $chains {
    lassign $chain - index - - clock gate length
    if {$gate ne $common_gate || $length >= 400} {
      continue
    }
    for {set position 0} {$position < [llength $names]} {incr position} {
      set distance [manhattan [inst_point [chain_inst [lindex $names $position]]] [inst_point $flop]]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $position]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "MUTE: no chain of the shared gate has room"
  }
  lassign $best chain position
  set names [dict get $chains $chain]
  set previous [chain_inst [lindex $names $position]]
  set previous_output [[$previous findITerm QN] getNet]

  # The old successor is the next flop's scan input, or the first port buffer towards scan_out.
  if {$position + 1 < [llength $names]} {
    set successor [list [chain_inst [lindex $names [expr {$position + 1}]]] SI]
  } else {
    lassign $chain - index - output
    set port [$block findBTerm $output]
    set sink $port
    set net [$port getNet]
    while {[set driver [driver_of $net]] ne "" && $driver ne $previous} {
      set sink [lindex [input_terms $driver] 0]
      set net [$sink getNet]
    }
    set successor [list [$sink getInst] [[$sink getMTerm] getName]]
  }
  join_pin $flop SI $previous_output
  join_pin $flop SE [[$previous findITerm SE] getNet]
  join_pin {*}$successor [[$flop findITerm QN] getNet]

  lassign $chain - index input output clock gate length
  set chain_line [format "chain %d %s %s %s %s %d" $index $input $output $clock $gate [expr {$length + 1}]]
  dict unset chains $chain
  dict set chains $chain_line [linsert $names [expr {$position + 1}] [$flop getName]]
  puts "MUTE: [$flop getName] stitched into scan chain $index after [$previous getName]"
}

set file [open $::env(MUTE_CHAINS_OUT) w]
puts $file [join $chain_header "\n"]
foreach chain [lsort -dictionary [dict keys $chains]] {
  puts $file $chain
  foreach name [dict get $chains $chain] {
    puts $file "  [string map {\\ {}} $name]"
  }
}
close $file

relay_far_pins

# SLEW REPAIR
# With wires estimated from the placement, each net driven by a used spare whose slew at a load passes 250 ps
# (the limit is 320 ps) gets a pair of spare INVx2 in the island nearest its driver and its loads farther than
# 15 um from the driver. The pair takes over those of these loads that lie within 55 um of it. Inverters are
# used, since the buffers near the register file are all needed as relays.
proc take_pair {kind points function} {
  global spares used
  set best ""
  foreach island [lsort -integer -unique [lmap spare [dict get $spares $kind] {lindex $spare 0}]] {
    set free [lsearch -all -inline -index 0 -integer [dict get $spares $kind] $island]
    if {[llength $free] < 2} {
      continue
    }
    set cost [island_cost $island $points]
    if {$best eq "" || $cost < $best_cost} {
      set best [lrange [lsort -integer -index 1 $free] 0 1]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "MUTE: no island with two free $kind spares left for $function"
  }
  set insts {}
  foreach spare $best {
    lassign $spare island slot inst
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $spare]
    lappend used [list $island $kind $inst "$function.[incr part]"]
    puts "MUTE: take [$inst getName] at [microns [inst_point $inst]] for $function.$part"
    $inst setDoNotTouch 0
    lappend insts $inst
  }
  return $insts
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] $property]
      if {![string is double -strict $value]} {
        error "MUTE: no $property at [[$term getInst] getName]/[[$term getMTerm] getName]"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Each net of a used spare whose worst slew at a load passes the limit, on the parasitics loaded
proc repair_slews {limit} {
  global used repairs dbu
  set count 0
  foreach use $used {
    lassign $use island kind inst function
    set net [[output_term $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew <= $limit} {
      continue
    }
    set far {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [manhattan [inst_point [$term getInst]] [inst_point $inst]] > 15 * $dbu} {
        lappend far $term
      }
    }
    if {$far eq ""} {
      continue
    }
    set name slew[incr repairs]
    set points [list [inst_point $inst]]
    foreach term $far {
      lappend points [inst_point [$term getInst]]
    }
    lassign [take_pair invx2 $points "$name.$function"] first second
    set far [lmap term $far {expr {[manhattan [inst_point [$term getInst]] [inst_point $second]] <= 55 * $dbu ? \
      $term : [continue]}}]
    join_pin $first A $net
    set middle [new_net ${name}_n]
    [output_term $first] connect $middle
    join_pin $second A $middle
    set output [new_net $name]
    [output_term $second] connect $output
    foreach term $far {
      $term disconnect
      $term connect $output
    }
    puts [format "MUTE: %s and %s at %s for %s, %d loads, %.0f ps at a load before" [$first getName] \
      [$second getName] [microns [inst_point $second]] [$net getName] [llength $far] $slew]
    incr count
  }
  return $count
}

estimate_parasitics -placement
set repairs 0
repair_slews 250.0
relay_far_pins
estimate_parasitics -placement

# CHANGED NETS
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

set changed [changed_nets]
puts "MUTE: [llength $used] spares used, [llength $changed] nets changed"

# TIMING BEFORE ROUTING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ROUTING
# Only the changed nets lose their wires and are routed again. Every other signal net is held: its wire is
# detached from it, its shapes stand in as special wires, which the routers take as fixed metal and never
# move, and once the changed nets are routed the special wires go and each net gets its own wire back. So no
# net whose pins did not change is routed again (finding V4 of the review of release 1.3), the clock nets
# among them. A held net with a non-default rule (the clock tree's upper nets) keeps its wider spacing from the
# new wires: its shapes on M2 and above stand in widened by the rule's spacing over the layer's, since new
# wires beside the clock nets at the layer's spacing added up to 1.2 fF to them and 4 ps to the macros' clock
# arrival in a trial. Its vias and M1 stand in as they are, so that no widened shape covers a pin.
# The nets of later lose their wires too and are left out of the pass, as special nets without shapes.
proc route_changed {changed later} {
  global block
  set changed_names [dict create]
  foreach net [concat $changed $later] {
    dict set changed_names [$net getName] 1
  }
  set held {}
  set held_shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $wire eq "NULL" || \
      [dict exists $changed_names [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set layer [$shape getTechLayer]
        set widen 0
        if {$rule ne "NULL" && [$layer getRoutingLevel] >= 2} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL"} {
            set widen [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
          }
        }
        odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $widen}] [expr {[$shape yMin] - $widen}] \
          [expr {[$shape xMax] + $widen}] [expr {[$shape yMax] + $widen}] NONE
      }
      incr held_shapes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "MUTE: [llength $held] nets held with $held_shapes shapes, [llength $changed] nets routed, [llength $later] later"

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach net [concat $changed $later] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net $later {
    $net setSpecial
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/mute_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "MUTE: held net [$net getName] was routed"
    }
    $wire attach $net
  }
  foreach net $later {
    $net clearSpecial
  }
}

# The changed nets whose worst slew at a load passes 240 ps on the placement estimate are routed first, with
# the other changed nets left out, and are then held while those are routed. In a trial with all changed nets
# routed at once, the pending mute of chain 3 (310 ps on the estimate) routed 103 um and passed the slew
# limit at SS; a trial with the eight new flops' outputs first met the slew limit and missed setup by 5.9 ps.
set first {}
set later {}
foreach net $changed {
  if {[driver_of $net] ne "" && [worst_load_slew $net] > 240.0} {
    lappend first $net
  } else {
    lappend later $net
  }
}
puts "MUTE: [llength $first] nets over 240 ps of slew on the estimate routed first: [lmap net $first {$net getName}]"
route_changed $first $later
route_changed $later {}

# LONG NETS BY ROUTED LENGTH (finding V3)
# Each new net that routes over about 60 um (63 um) may take one or two free relays, where a split brings every part
# of it to 60 um or less by the spanning tree of its cells' centres, each relay within 58 um of the cell that feeds
# it and each load within 58 um of its driver, the other cells standing where they are. A relay is a BUFx2, or two
# cells of one island in inverter form in series, since few buffers are left near the register file. The free relays
# serve the largest set of such nets at once (scripts/mute_relay_search.py, whose inputs and result stay in the
# records' folder long/). The split nets, the relays' nets and the tie nets that the relays leave are then routed
# with every other net held.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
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

proc write_free_spares {path} {
  global spares
  set file [open $path w]
  puts $file "# Each free spare: instance, kind, island, centre (um)"
  dict for {kind list} $spares {
    foreach spare [lsort -integer -index 1 [lsort -integer -index 0 $list]] {
      lassign $spare island slot inst
      puts $file [format "%-20s %-8s %3d %7.1f %7.1f" [$inst getName] $kind $island {*}[microns [inst_point $inst]]]
    }
  }
  close $file
}

# Each new net's routed length and its worst setup slack at a load, on the placement's estimate at SS
proc net_slack {net} {
  set worst inf
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set value [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slack_max]
    if {[string is double -strict $value] && ($worst eq "inf" || $value < $worst)} {
      set worst $value
    }
  }
  return [expr {$worst eq "inf" ? "inf" : [format %.1f $worst]}]
}

proc write_long_records {dir} {
  global dbu
  file mkdir $dir
  estimate_parasitics -placement
  set lengths_file [open $dir/lengths.txt w]
  set pins_file [open $dir/pins.txt w]
  foreach net [changed_nets] {
    if {![string match "mute_*" [$net getName]]} {
      continue
    }
    puts $lengths_file [format "%s %.1f %s" [$net getName] [expr {double([routed_length $net]) / $dbu}] \
      [net_slack $net]]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      puts $pins_file [format "%s %s %s %s %s %s" [$net getName] [[$term getInst] getName] [[$term getMTerm] getName] \
        [expr {[$term isOutputSignal] ? "O" : "I"}] {*}[microns [inst_point [$term getInst]]]]
    }
  }
  close $lengths_file
  close $pins_file
  write_free_spares $dir/free.txt
}

proc long_join {term net} {
  global long_affected
  set old [$term getNet]
  if {$old ne "NULL" && [lsearch -exact $long_affected $old] < 0} {
    lappend long_affected $old
  }
  $term disconnect
  $term connect $net
  if {[lsearch -exact $long_affected $net] < 0} {
    lappend long_affected $net
  }
}

# A relay's cell leaves the free list and joins the used one. Its inputs are those of its form: A, or A and B
# joined for a NAND2 or NOR2 in inverter form.
proc take_relay_cell {name function} {
  global block spares used
  if {![regexp {^spare(\d+)_\d+_([a-z0-9]+)$} $name -> island kind] || ![dict exists $spares $kind]} {
    error "MUTE: relay plan takes $name, which is no spare"
  }
  set inst [$block findInst $name]
  set spare [lsearch -inline -exact -index 2 [dict get $spares $kind] $inst]
  if {$spare eq ""} {
    error "MUTE: relay plan takes $name, which is not free"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $spare]
  lappend used [list [lindex $spare 0] $kind $inst $function]
  $inst setDoNotTouch 0
  switch $kind {
    bufx2 - invx2 {return [list $inst A]}
    nand2x1 - nor2x1 {return [list $inst {A B}]}
  }
  error "MUTE: relay plan takes $name, whose kind is no relay"
}

# A relay is a BUFx2, or two cells in inverter form named together with a comma, the first fed by the net.
proc apply_relay_plan {path} {
  global block long_output long_relays
  set plan [open $path]
  set count 0
  while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set words [lsearch -all -inline -not -exact [split [string trim $line] " "] ""]
    lassign $words name relay feeder
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "MUTE: relay plan names no such net: $line"
    }
    set function "long_[string range $name 5 end].[incr long_relays($name)]"
    set source [expr {$feeder eq "-" ? $net : $long_output($feeder)}]
    set cells [split $relay ,]
    foreach cell $cells position [expr {[llength $cells] == 1 ? {last} : {first last}}] {
      set cell_function [expr {$position eq "last" ? $function : "${function}_n"}]
      lassign [take_relay_cell $cell $cell_function] inst pins
      foreach pin $pins {
        long_join [$inst findITerm $pin] $source
      }
      set source [new_net $cell_function]
      long_join [output_term $inst] $source
    }
    set long_output($relay) $source
    foreach {inst_name pin} [lrange $words 3 end] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "MUTE: relay plan names no such pin: $inst_name $pin"
      }
      long_join [$inst findITerm $pin] $source
    }
    puts "MUTE: take $relay for $function, [expr {[llength [lrange $words 3 end]] / 2}] loads"
    incr count
  }
  close $plan
  return $count
}

# Rounds go on while the search finds a split, since a relay's own net can route long too. Each round's
# inputs and result stay in long/ROUND/.
set long_dir $report_dir/long
for {set round 1} {$round <= 3} {incr round} {
  write_long_records $long_dir/$round
  puts [exec python3 $::env(MUTE_RELAY_SEARCH) --report $long_dir/$round/lengths.txt --pins $long_dir/$round/pins.txt \
    --free $long_dir/$round/free.txt --out $long_dir/$round/search.txt --plan $long_dir/$round/plan.txt]
  set long_affected {}
  set long_count [apply_relay_plan $long_dir/$round/plan.txt]
  puts "MUTE: round $round, $long_count relays on long nets, [llength $long_affected] nets routed again:\
    [lmap net $long_affected {$net getName}]"
  if {$long_affected eq ""} {
    break
  }
  route_changed $long_affected {}
}
set changed [changed_nets]
puts "MUTE: [llength $used] spares used, [llength $changed] nets changed after the relays on long nets"

# The router's last count includes the widened stand-in shapes against their neighbours. The wires as they
# now are get a count of their own.
drt::check_drc -output_file $::env(REPORTS_DIR)/mute_route_check.rpt

# RECORDS
set file [open $report_dir/spares_used.txt w]
foreach use [lsort -integer -index 0 $used] {
  lassign $use island kind inst function
  puts $file [format "%-3d %-8s %-20s %s" $island $kind [$inst getName] $function]
}
close $file

# The spares left by kind, then the reach of what remains: each island's centre, its distance from the register
# file's centre and its free spares, and the free spares within 60 um of that centre (a cell that joins a net
# must stand within 60 um of the net's driver or its other pins). spares_free.txt lists each free spare with
# its centre, for the relay search of make mute-relay-check.
set file [open $report_dir/spares_left.txt w]
puts $file "# Spares left after the ECO, by kind"
dict for {kind list} $spares {
  puts $file [format "%-8s %d" $kind [llength $list]]
}
puts $file [format "# By island, with the register file's centre at %s um" [microns $register_file]]
puts $file [format "# %-6s %7s %7s %10s  %s" island x_um y_um regfile_um "free spares"]
set within [dict create]
foreach island [lsort -integer [dict keys $island_points]] {
  set point [dict get $island_points $island]
  set distance [expr {double([manhattan $point $register_file]) / $dbu}]
  set free {}
  dict for {kind list} $spares {
    set count [llength [lsearch -all -integer -index 0 $list $island]]
    if {$count > 0} {
      lappend free "$kind x$count"
      if {$distance <= 60.0} {
        dict incr within $kind $count
      }
    }
  }
  puts $file [format "%-8d %7.1f %7.1f %10.1f  %s" $island {*}[microns $point] $distance \
    [expr {$free eq "" ? "none" : [join $free ", "]}]]
}
set within_text {}
dict for {kind count} $within {
  lappend within_text "$kind x$count"
}
puts $file "# Free within 60 um of the register file's centre: [expr {$within_text eq "" ? "none" : [join $within_text ", "]}]"
close $file

write_free_spares $report_dir/spares_free.txt

set file [open $report_dir/clock_joins.txt w]
puts $file [format "# clk_tx late arrivals at SS %.1f to %.1f ps, margin %.0f ps" $tx_earliest $tx_latest $margin]
foreach join $clock_joins {
  puts $file [join $join]
}
close $file

set file [open $report_dir/nets_changed.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "MUTE: done"
