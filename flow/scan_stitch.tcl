source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set max_length 400
set max_chains 32

# FIRST PLACEMENT
# Pins are fixed, so the stage's own placement is skipped; a quick one by
# wire length alone gives the flops' places for the stitching.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# CLOCK DOMAINS
# A flop's group is the clock port at the root of its CLK pin and the
# regional gate on the way, if any.
proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  set gate ""
  for {set level 0} {$level < 20} {incr level} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $gate]
    }
    set term [driver_term $net]
    if {$term eq ""} {
      break
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate ne ""} {
        error "[$flop getName] is behind two clock gates"
      }
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_terms $inst]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [$flop getName] does not lead to a port"
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    dict lappend groups [clock_group $inst] $centre
  }
}

# CHAIN COUNT
# A group of n flops takes at least ceil(n / 400) chains, so that every
# chain holds one clock and one gate region. The spare scan ports then go to
# the groups with the longest chains, so that all 32 ports carry a chain and
# shift takes as few cycles as the ports allow.
set chain_total 0
dict for {group flops} $groups {
  set count [expr {([llength $flops] + $max_length - 1) / $max_length}]
  dict set counts $group $count
  incr chain_total $count
}
if {$chain_total > $max_chains} {
  error "$chain_total chains needed for one gate region each, only $max_chains scan ports"
}
while {$chain_total < $max_chains} {
  set longest_group ""
  set longest_length 0
  dict for {group flops} $groups {
    set length [expr {double([llength $flops]) / [dict get $counts $group]}]
    if {$length > $longest_length && [dict get $counts $group] < [llength $flops]} {
      set longest_group $group
      set longest_length $length
    }
  }
  if {$longest_group eq ""} {
    break
  }
  dict incr counts $longest_group
  incr chain_total
}

# ORDER BY PLACE
# A group is cut into its chains by halving its box along the longer side,
# with the flops shared out in proportion. Each chain then runs up and down
# an even number of vertical stripes, so that it begins and ends at its
# bottom edge, the side nearer the scan ports.
proc split_chains {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 0 : 1}] $flops]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $flops] * double($first) / $count)}]
  return [concat [split_chains [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_chains [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set wide [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set high [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set stripes [expr {2 * max(1, round(sqrt([llength $flops] * double($wide) / (2.0 * $high)) / 2.0))}]
  set keyed {}
  foreach flop $flops {
    set stripe [expr {min($stripes - 1, int(($stripes * double([lindex $flop 0] - $x0)) / $wide))}]
    set along [expr {$stripe % 2 == 0 ? [lindex $flop 1] : -[lindex $flop 1]}]
    lappend keyed [list $stripe $along [lindex $flop 2]]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $flop 2}]
}

set chains {}
dict for {group flops} $groups {
  foreach part [split_chains $flops [dict get $counts $group]] {
    set xs [lmap flop $part {lindex $flop 0}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    lappend chains [list $centre $group [serpentine $part]]
  }
}

# PORTS
# Chains in order of their x take the scan port pairs in order of theirs,
# spread over all pairs when fewer chains are needed.
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pairs {}
for {set index 0} {$index < $max_chains} {incr index} {
  lappend pairs [list [port_x "scan_in\[$index\]"] $index]
}
set pairs [lsort -integer -index 0 $pairs]
set chains [lsort -integer -index 0 $chains]

proc output_net {inst} {
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$term getNet]
}

# The RTL drives each scan_out from a tie cell, possibly through buffers:
# the buffer next to the tie, or else the port itself, moves to the chain.
proc drive_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set current [$bterm getNet]
  for {set level 0} {$level < 8 && $current ne "NULL"} {incr level} {
    set term [driver_term $current]
    if {$term eq ""} {
      break
    }
    set inst [$term getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    set inputs [input_terms $inst]
    if {[llength $inputs] != 1} {
      error "$port is driven by [$inst getName], not by a constant"
    }
    set sink [lindex $inputs 0]
    set current [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain scan_in scan_out clock gate flops, then the flops from scan_in on, named as in"
puts $chain_file "# the netlist; every flop passes SI to QN inverted"
set rank 0
set longest 0
foreach chain $chains {
  lassign $chain centre group flops
  lassign $group clock gate
  set slot [expr {[llength $chains] == 1 ? 0 : round($rank * double($max_chains - 1) / ([llength $chains] - 1))}]
  set index [lindex $pairs $slot 1]
  incr rank

  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  drive_output "scan_out\[$index\]" $net

  set longest [expr {max($longest, [llength $flops])}]
  puts $chain_file [format "chain %d scan_in\[%d\] scan_out\[%d\] %s %s %d" $index $index $index \
    $clock [expr {$gate eq "" ? "-" : $gate}] [llength $flops]]
  foreach flop $flops {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  puts [format "Scan chain %2d: %3d flops, %s %s" $index [llength $flops] $clock $gate]
}
close $chain_file

# Ties left without loads go.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [output_terms $inst] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
}

puts "Scan: [llength $chains] chains, longest $longest flops, list in $::env(SCAN_CHAIN_FILE)"
