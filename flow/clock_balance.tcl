source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] ports.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# MEMORY CLOCKS
# Each memory clock pin gets a buffer of its own, fed from the net that feeds
# the nearest leaf buffer of its tree, so that the memory is clocked with the
# registers around it. The buffer is at least a BUFx8: a memory clock pin
# loads it several times as much as a leaf's registers, and behind a BUFx4 the
# shared unit's memories came 35 ps after its registers and set the clk_tx
# skew (80.9 ps at SS in the first layout of release 1.4).
set macro_clock_floor BUFx8_ASAP7_75t_SL
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin_name]
  set box [$term getBBox]
  set point [list [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [plan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set leaf ""
  foreach candidate [dict get [clock_sinks [$block findNet $net_name]] leaves] {
    set distance [manhattan $point [inst_center $candidate]]
    if {$leaf eq "" || $distance < $nearest} {
      set leaf $candidate
      set nearest $distance
    }
  }
  if {$leaf eq ""} {
    $term connect [$block findNet $net_name]
    continue
  }
  $term connect [[$leaf findITerm A] getNet]
  lassign [inst_center $inst] center_x
  set side [expr {[lindex $point 0] < $center_x ? -2.5 : 2.5}]
  set buffer_cell [[$leaf getMaster] getName]
  if {[lsearch $::clock_tree_cells $buffer_cell] < [lsearch $::clock_tree_cells $macro_clock_floor]} {
    set buffer_cell $macro_clock_floor
  }
  insert_buffer -load_pins [list [clock_pin $term]] -buffer_cell $buffer_cell \
    -location [list [expr {[lindex $point 0] + $side}] [lindex $point 1]] \
    -buffer_name clk_macro -net_name clk_macro
  puts [format "Memory clock %-40s from beside %-24s %5.1f um away" "$inst_name/$pin_name" [$leaf getName] $nearest]
}
detailed_placement
estimate_parasitics -placement

# REGIONS
# The tree builder balances no region against another, so each region is
# delayed right after its gate to the slowest one.
set regions [dict create]
foreach name $::clock_gate_names {
  set gate [regional_gate $name]
  dict set regions $name [dict get [clock_sinks [[$gate findITerm GCLK] getNet]] registers]
}
set targets [dict create]
foreach scene {slow fast} {
  dict set targets $scene [tcl::mathfunc::max {*}[lmap {name pins} $regions {latency_mean $pins $scene}]]
}
dict for {name pins} $regions {
  pad_branch $name [regional_gate $name] $pins $targets
}

# UNGATED BRANCHES
# The other ungated sinks follow the gated mean. The lanes follow it too, but
# no later than 285 ps at the slow corner, since they are timed against the
# clock pin.
set gated [concat {*}[dict values $regions]]
foreach scene {slow fast} {
  dict set targets $scene [latency_mean $gated $scene]
}
set free [dict get $::clock_branch_roots free]
pad_branch free $free [dict get [clock_sinks [[output_term $free] getNet]] registers] $targets

set lane_slow [expr {min([dict get $targets slow], 285.0)}]
set lane_targets [dict create slow $lane_slow \
  fast [expr {[dict get $targets fast] * $lane_slow / [dict get $targets slow]}]]
set lanes [dict get $::clock_branch_roots lanes]
pad_branch lanes $lanes [dict get [clock_sinks [[output_term $lanes] getNet]] registers] $lane_targets

detailed_placement
estimate_parasitics -placement

# CLOCK FIGURES
set report [open [file join $::env(REPORTS_DIR) 4_clock_trunk.rpt] w]
foreach line [clock_figures] {
  puts $line
  puts $report $line
}
close $report

# PORT BUFFERS
buffer_bare_ports BUFx3_ASAP7_75t_SL

# TIMING REPAIR
# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree built, before setup and hold are repaired at both
# corners.
# Scan enable is held low as at sign-off's functional run: left free, its
# input delay counts from a clk_tx register once the tree is built, and the
# bounded crossings into clk_bb and clk_cfg then fail by the tree's latency.
# Hold at the scan inputs is timed either way.
set ::clock_tree_built 1
set ::HOLD_SCAN_ENABLE 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

stage_report 4_cts
