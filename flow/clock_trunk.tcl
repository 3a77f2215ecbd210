source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
dict with outline {}

# CLOCK WIRES
# Clock nets are estimated on M5, where they are routed, not at the
# platform's mean of all layers.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of their registers. They are taken off now and hung on the register
# trees once these are built.
set ::clock_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isOutputSignal]} {
      continue
    }
    set pin [clock_pin $term]
    if {[get_property $pin is_clock]} {
      lappend ::clock_macro_pins [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
      $term disconnect
    }
  }
}
puts "Clock trunk: [llength $::clock_macro_pins] memory clock pins taken off their nets"

# SINKS OF CLK_TX
set gates {}
foreach name $::clock_gate_names {
  dict set gates $name [regional_gate $name]
}
set lanes [lane_flops]
set lane_pins {}
dict for {lane flops} $lanes {
  dict set lane_pins $lane [lmap flop $flops {clock_pin [$flop findITerm CLK]}]
}
set free_pins {}
foreach term [[$block findNet clk_tx] getITerms] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact [concat {*}[dict values $lanes]] $inst] >= 0} {
    continue
  }
  lappend free_pins [clock_pin $term]
}
puts "Clock trunk: [dict size $gates] gates, [llength [concat {*}[dict values $lane_pins]]] lane registers,\
  [llength $free_pins] other ungated sinks"

# ROOT AT THE NOTCH CORNER
anchor_start
set ::clock_trunk_cells {}
set corner [plan_into_core [expr {$notch_x - $margin - 2.0}] [expr {$notch_y - $margin - 0.6}]]
set root [trunk_buffer root -net clk_tx $corner]

# ARMS AND TAPS
# Each arm buffer stands where its taps are equally far by wire, as near the
# root as that allows; each tap buffer stands beside its gate.
set arms [dict create north {} south {}]
dict for {name gate} $gates {
  lassign [inst_center $gate] x y
  dict lappend arms [expr {$y > $notch_y ? "north" : "south"}] $name
}
dict for {arm names} $arms {
  set points [lmap name $names {inst_center [dict get $gates $name]}]
  set place [arm_point $corner $points]
  set pins [lmap name $names {clock_pin [[dict get $gates $name] findITerm CLK]}]
  trunk_buffer $arm -load_pins $pins $place
  foreach name $names {
    set gate [dict get $gates $name]
    lassign [inst_center $gate] x y
    set tap_x [expr {$x - [plan_microns [[$gate getMaster] getWidth]] / 2.0 - 1.0}]
    trunk_buffer tap_$name -load_pins [list [clock_pin [$gate findITerm CLK]]] [list $tap_x $y]
  }
}

# LANE BRANCH
# One ungated branch leaves the root at the corner and splits once for each
# notch edge and once for each lane, so that the four lanes see the same
# stages and wire.
set lane_root [trunk_buffer lanes -load_pins [concat {*}[dict values $lane_pins]] $corner]
foreach edge {west south} pair {{0 1} {2 3}} {
  set centers [lmap lane $pair {flops_center [dict get $lanes $lane]}]
  lassign $centers first second
  set middle [list [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}] \
    [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]]
  set pins [concat {*}[lmap lane $pair {dict get $lane_pins $lane}]]
  trunk_buffer lanes_$edge -load_pins $pins $middle
  foreach lane $pair center $centers {
    trunk_buffer lane$lane -load_pins [dict get $lane_pins $lane] $center
  }
}

# OTHER UNGATED SINKS
# Enable flops, strobe and reset registers and the synchronizers share one
# branch from the corner; the tree builder builds it, and it is delayed to
# the gated regions after the tree.
set free [trunk_buffer free -load_pins $free_pins $corner]
set ::clock_branch_roots [dict create lanes $lane_root free $free]

# TRUNK WIRING
# The trunk nets get double width and spacing, and nothing after this may
# size, move or remove the trunk.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $::clock_trunk_cells {
  set net [[$inst findITerm Y] getNet]
  if {[string match clk_tx_lane? [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk_nets [lmap inst $::clock_trunk_cells {[[$inst findITerm Y] getNet] getName}]
set tree_root [[[$free findITerm Y] getNet] getName]
set_dont_touch [lmap inst $::clock_trunk_cells {$inst getName}]
set_dont_touch [lsearch -all -inline -exact -not $trunk_nets $tree_root]
set_dont_touch clk_tx

# TREES BELOW THE TAPS
# Only these nets get a tree: the five gated regions, the other ungated
# sinks and the two small clocks. The trunk and the lane branch stay as
# built here.
set tree_nets [lmap name $::clock_gate_names {[[[dict get $gates $name] findITerm GCLK] getNet] getName}]
lappend tree_nets $tree_root clk_bb clk_cfg
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::clock_tree_cells -max_skew 20 -apply_ndr half]
puts "Clock trunk: trees on $tree_nets"
