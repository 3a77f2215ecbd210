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

# The free spare of a kind in the island nearest a point, the lowest slot first
proc take_spare {kind point function} {
  global spares island_points used
  set best ""
  foreach spare [lsort -integer -index 1 [lsort -integer -index 0 [dict get $spares $kind]]] {
    lassign $spare island slot inst
    set distance [manhattan $point [dict get $island_points $island]]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "MUTE: no free $kind spare left for $function"
  }
  lassign $best island slot inst
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  lappend used [list $island $kind $inst $function]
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
  return [wire_gate $function [take_spare $kind [centre $points] $function] $inputs $loads]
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
  global logic_forms spares island_points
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
  set point [centre $points]
  set best ""
  foreach {kind pins} [dict get $logic_forms $op] {
    foreach spare [dict get $spares $kind] {
      set distance [manhattan $point [dict get $island_points [lindex $spare 0]]]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $kind $pins $distance]
      }
    }
  }
  if {$best eq ""} {
    error "MUTE: no free cell for $function"
  }
  lassign $best kind pins
  set inst [take_spare $kind $point $function]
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
# APPLIED bits 14:11 join the value terms through an AO22 as OR, or an XOR2, whichever is free nearer the
# load. The load, an AO221, ANDs the value with the register read qualifier, and each value term is zero
# whenever its new term (the applied bit at word 8) is one, since those bits of APPLIED were zero, so XOR
# serves as OR there. These gates are taken before the new flops, so that they get the islands nearest
# their loads.
foreach {bit value} $read_values {
  set value [find_net $value]
  set load [lindex [lmap term [$value getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set load [list [$load getInst] [[$load getMTerm] getName]]
  set kind [nearest_kind [inst_point [lindex $load 0]] {ao22x1 xor2x1}]
  set read_gates($bit) [list $kind [take_spare $kind [inst_point [lindex $load 0]] read_value$bit] $value $load]
}

# MUTE joins read-data bits 3:0 at the inject gates' AND part (see READ-BACK OF MUTE). Its OR gate (an AO22,
# or an AOI21 with an INVx2) and its NOR stand in the islands nearest the inject gate, taken here too.
foreach {bit term_net pins} $inject_terms {
  set point [inst_point [driver_of [find_net $term_net]]]
  set best ""
  foreach kind {ao22x1 aoi21x1} {
    foreach spare [dict get $spares $kind] {
      set island [lindex $spare 0]
      if {$kind eq "aoi21x1" && [lsearch -index 0 [dict get $spares invx2] $island] < 0} {
        continue
      }
      set distance [manhattan $point [dict get $island_points $island]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $kind $distance [dict get $island_points $island]]
      }
    }
  }
  if {$best eq ""} {
    error "MUTE: no OR gate for read-data bit $bit"
  }
  lassign $best kind distance island_point
  set either_gates($bit) [list $kind [take_spare $kind $island_point read_either$bit]]
  if {$kind eq "aoi21x1"} {
    lappend either_gates($bit) [take_spare invx2 $island_point read_either_inv$bit]
  }
  set mute_terms($bit) [take_spare nor2x1 $point read_mute$bit]
}

# NEW FLOPS
# Pending and applied mute stand in the islands nearest the register file. Each pending flop takes an
# island of its own together with that island's OAI21, which gives its next state after the late write.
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
    if {[lsearch -index 0 [dict get $spares oai21x1] $island] < 0 || ![near_leaf $island]} {
      continue
    }
    set distance [manhattan $register_file [dict get $island_points $island]]
    if {$best eq "" || $distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "MUTE: no island for pending_mute\[$chain\]"
  }
  set point [dict get $island_points $best]
  set flops(pending,$chain) [take_spare sdfhx1 $point "pending_mute\[$chain\]"]
  set next_gate($chain) [take_spare oai21x1 $point pending_next$chain]
}
foreach chain {0 1 2 3} {
  set flops(applied,$chain) [take_flop $register_file "applied_mute\[$chain\]"]
}
foreach key [array names flops] {
  lassign [split $key ,] kind chain
  set outputs($kind,$chain) [new_net ${kind}_n$chain]
  [$flops($key) findITerm QN] connect $outputs($kind,$chain)
}

# DECODE OF MUTE AT 0x0044
# Next to the address flops. The decoded space has loads all over the register file, so it is driven
# from two INVx2 cells.
set upper_zero_n [logic decode_upper nand [list $address_high_zero $address_mid_zero]]
set bit_six_n    [logic decode_six nand [list $address_bit_six $address_bit_seven_n]]
set upper        [logic decode_page nor [list $upper_zero_n $bit_six_n]]
set space_n      [logic decode_space_n nand [list $upper $word_one]]
set space        [gate decode_space invx2 [list A $space_n]]
set space_far_n  [gate decode_space_far_n invx2 [list A $space]]

# PENDING MUTE
# next = reset ? 0 : write ? data : pending, with write = write_performed & space, as
#   !((write | reset | !pending) & !(write & space & !reset & data))
set reset_tap     [gate reset_tap bufx2 [list A $reset]]
set reset_n_tap   [logic reset_n_tap inv [list $reset_tap]]
set write_n       [logic pending_write_n nand [list $write_performed $space]]
set write         [gate pending_write invx2 [list A $write_n]]
set hold          [logic pending_hold nor [list $write $reset_tap]]
set write_reset   [gate pending_write_reset invx2 [list A $hold]]
set space_reset_n [logic pending_space_n nand [list $space $reset_n_tap]]
foreach chain {0 1 2 3} {
  set flop $flops(pending,$chain)
  set data [logic pending_data$chain nor [list $space_reset_n [lindex $data_n $chain]] {} [list $flop]]
  set load_n [logic pending_load_n$chain nand [list $write $data] {} [list $flop]]
  wire_gate pending_next$chain $next_gate($chain) [list A1 $write_reset A2 $outputs(pending,$chain) B $load_n] \
    [list [list $flop D]]
}

# APPLIED MUTE
# next = reset ? 0 : apply ? pending : applied
set apply_tap   [logic apply_tap inv [list $apply_n]]
set apply_n_tap [logic apply_n_tap inv [list $apply_tap]]
foreach chain {0 1 2 3} {
  set flop $flops(applied,$chain)
  set select_n [gate applied_select_n$chain ao22x1 \
    [list A1 $apply_tap A2 $outputs(pending,$chain) B1 $apply_n_tap B2 $outputs(applied,$chain)] {} [list $flop]]
  logic applied_next$chain nor [list $select_n $reset_tap] [list [list $flop D]]
}

# READ-BACK OF MUTE
# Read-data bits 3:0 read ERROR_INJECT through an AO32 whose AND part holds the register read qualifier, the
# inject space and the inject bit. Both of those two inputs take (inject space & inject bit) | (MUTE space &
# pending mute), so the qualifier covers MUTE too. The inject space reaches the four OR gates through one
# spare buffer, so that its present loads keep their slew.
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
  set mute_term [wire_gate read_mute$bit $mute_terms($bit) [list A $space_far_n B $outputs(pending,$bit)]]
  lassign $either_gates($bit) kind either inverter
  if {$kind eq "ao22x1"} {
    wire_gate read_either$bit $either [list A1 $inject_tap A2 $inject_bit B1 $mute_term B2 $mute_term] $inject_loads
  } else {
    set either_n [wire_gate read_either_n$bit $either [list A1 $inject_tap A2 $inject_bit B $mute_term]]
    wire_gate read_either$bit $inverter [list A $either_n] $inject_loads
  }
}

# LANE BLANKING
# The applied flop's output reaches each chain's blanking gate through spare buffers, the first beside the
# flop, so that the flop's own net stays short, and one more for every 60 um.
set relay_reach [expr {60 * $dbu}]
foreach chain {0 1 2 3} {
  set blank $blanks($chain)
  set target [inst_point $blank]
  set source [inst_point $flops(applied,$chain)]
  set net $outputs(applied,$chain)
  set point $source
  set relay 0
  # The first relay stands beside the flop; each next one in the island with a free BUFx2, within 60 um of
  # the one before, that lies nearest the blanking gate.
  while {$relay == 0 || [manhattan $point $target] > $relay_reach} {
    set best ""
    foreach spare [dict get $spares bufx2] {
      set island_point [dict get $island_points [lindex $spare 0]]
      if {$relay > 0 && ([manhattan $point $island_point] > $relay_reach ||
          [manhattan $island_point $target] >= [manhattan $point $target])} {
        continue
      }
      set distance [expr {$relay == 0 ? [manhattan $point $island_point] : [manhattan $island_point $target]}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $island_point $distance]
      }
    }
    if {$best eq ""} {
      error "MUTE: no spare buffer within reach on the way to lane_blank$chain"
    }
    set point [lindex $best 0]
    set buffer [take_spare bufx2 $point "lane_relay$chain.[incr relay]"]
    join_pin $buffer A $net
    set net [new_net lane_relay$chain.$relay]
    [output_term $buffer] connect $net
    if {$relay == 1} {
      set lane_tap($chain) $net
    }
  }
  join_pin $blank A1 $blank_enable($chain)
  join_pin $blank A2 $net
  set output [new_net lane_enable$chain]
  [output_term $blank] connect $output
  join_pin {*}$blank_load($chain) $output
}

# READ-BACK OF THE APPLIED MUTE
# The term of each bit is the applied mute at word 8 in register space, formed beside the applied flop from
# the output of its first lane relay, so that the flop's own net stays short. The register read qualifier
# and the word 8 decode each reach the shared select through one spare cell, so their present loads keep
# their slew.
set applied_flops [lmap chain {0 1 2 3} {set flops(applied,$chain)}]
set register_tap [gate read_register_tap bufx2 [list A $read_register] {} $applied_flops]
set word_eight [gate read_word_eight invx2 [list A $word_eight_n] {} $applied_flops]
set applied_select_n [logic read_applied_select_n nand [list $register_tap $word_eight] {} $applied_flops]
foreach {bit value} $read_values {
  lassign $read_gates($bit) kind inst value load
  set chain [expr {$bit - 11}]
  set term [logic read_term$bit nor [list $applied_select_n $lane_tap($chain)] {} [list $flops(applied,$chain)]]
  if {$kind eq "xor2x1"} {
    wire_gate read_value$bit $inst [list A $value B $term] [list $load]
  } else {
    wire_gate read_value$bit $inst [list A1 $value A2 $value B1 $term B2 $term] [list $load]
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
# Only the changed nets lose their wires and are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/mute_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# RECORDS
set file [open $report_dir/spares_used.txt w]
foreach use [lsort -integer -index 0 $used] {
  lassign $use island kind inst function
  puts $file [format "%-3d %-8s %-20s %s" $island $kind [$inst getName] $function]
}
close $file

set file [open $report_dir/spares_left.txt w]
dict for {kind list} $spares {
  puts $file [format "%-8s %d" $kind [llength $list]]
}
close $file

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
