# TARGETS (ps)
set insertion_limit 350.0
set skew_limit 80.0
set gate_spread_limit 20.0
set lane_spread_limit 25.0
set gated_share_limit 95.0
set lane_register_count 128
set gate_names {u_cg_chain0.u_icg u_cg_chain1.u_icg u_cg_chain2.u_icg u_cg_chain3.u_icg u_cg_common.u_icg}
set tree_clocks {clk_tx clk_bb}

# Without a tree a clock port or gate drives its registers directly. A built tree keeps every
# clock net far below this fanout.
set tree_fanout_limit 64

set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc figure {name value} {
  puts "FIGURE [string tolower $::env(CLOCK_CORNER)]_$name $value"
}

proc finish {} {
  global failures env
  if {[llength $failures]} {
    puts "clock targets: FAIL at $env(CLOCK_CORNER), [llength $failures] misses"
    exit 1
  }
  puts "clock targets: PASS at $env(CLOCK_CORNER)"
  exit 0
}

# INPUTS
foreach name {CLOCK_DEF CLOCK_SDC CLOCK_CORNER FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
foreach name {CLOCK_DEF CLOCK_SDC} {
  if {![file exists $env($name)]} {
    fail "no file at $env($name) ($name)"
    finish
  }
}
set spef [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics at $spef"
  finish
}
set corner $env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is not SS or FF"
  finish
}

# LIBRARIES AND LAYOUT
set platform $env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x28 fakeram7_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# The file dates are those of the platform's own corner lists.
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      fail "no single $group $vt library at $corner"
      finish
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $env(CLOCK_DEF)
set block [ord::get_db_block]

# Functional mode, as sign-off times it
set ::HOLD_SCAN_ENABLE 1
read_sdc $env(CLOCK_SDC)

# CLOCK NETWORK
# Nets from each clock port through buffers, inverters and clock gates, with their sink counts.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc clock_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  if {$start eq "NULL"} {
    return {}
  }
  set nets [list $start]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [llength [$net getITerms]]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && ($pin eq "A" || $pin eq "CLK")} {
        set out [output_term $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

set tree_built 1
foreach clock $tree_clocks {
  set sinks [clock_nets $clock]
  if {![dict size $sinks]} {
    fail "clock port $clock has no net"
    finish
  }
  set widest [tcl::mathfunc::max {*}[dict values $sinks]]
  figure clock_net_max_fanout_$clock $widest
  if {$widest > $tree_fanout_limit} {
    set tree_built 0
  }
}

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set layer "the platform's clock wire"
  if {[info exists env(CLOCK_WIRE_LAYER)] && $env(CLOCK_WIRE_LAYER) ne ""} {
    set layer $env(CLOCK_WIRE_LAYER)
    set_wire_rc -clock -layer $layer
  }
  estimate_parasitics -placement
  lappend notes "parasitics estimated from placement, clock nets on $layer"
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  fail "no clock tree in $env(CLOCK_DEF): insertion, skew and arrivals are not measured, enable slacks are with ideal clocks"
}
foreach note $notes {
  puts "NOTE $note"
}

# ARRIVALS
# Clock pins of the clock's edge-triggered registers, each with its active edge. Macros are no
# registers here.
proc register_pins {clock} {
  set pins {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      lappend pins [list $pin $edge]
    }
  }
  return $pins
}

proc arrival {pin edge side} {
  set value [get_property $pin arrival_${side}_${edge}]
  if {![string is double -strict $value]} {
    fail "no $side arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Insertion is the latest arrival. Skew is the latest arrival less the earliest early one, so it
# carries the on-chip variation that its budget allows for.
foreach clock $tree_clocks {
  set pins [register_pins $clock]
  figure registers_$clock [llength $pins]
  if {![llength $pins]} {
    fail "$clock reaches no register"
    continue
  }
  if {!$tree_built} {
    continue
  }
  set late {}
  set early {}
  foreach entry $pins {
    lassign $entry pin edge
    lappend late [arrival $pin $edge max]
    lappend early [arrival $pin $edge min]
  }
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
  figure insertion_${clock}_ps [format %.1f $insertion]
  figure skew_${clock}_ps [format %.1f $skew]
  figure arrival_spread_${clock}_ps [format %.1f [spread $late]]

  # The mean of early and late arrival, as the flow's trunk report gives it, for comparison only
  set middle [lmap value_late $late value_early $early {expr {($value_late + $value_early) / 2.0}}]
  figure insertion_mean_${clock}_ps [format %.1f [tcl::mathfunc::max {*}$middle]]
  figure skew_mean_${clock}_ps [format %.1f [spread $middle]]
  if {$insertion > $insertion_limit} {
    fail "$clock insertion [format %.1f $insertion] ps over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    fail "$clock skew [format %.1f $skew] ps over $skew_limit ps"
  }
}

# REGIONAL GATES
set gates {}
foreach name $gate_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    fail "regional gate $name is missing"
    continue
  }
  lappend gates $name
}
set icg_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr icg_count
  }
}
figure clock_gates $icg_count
if {[llength $gates] == [llength $gate_names] && $tree_built} {
  set arrivals {}
  foreach name $gates {
    set value [arrival [get_pins $name/CLK] rise max]
    lappend arrivals $value
    figure gate_arrival_[lindex [split $name .] 0]_ps [format %.1f $value]
  }
  set gate_spread [spread $arrivals]
  figure gate_arrival_spread_ps [format %.1f $gate_spread]
  if {$gate_spread > $gate_spread_limit} {
    fail "regional gates' clock arrivals spread [format %.1f $gate_spread] ps, over $gate_spread_limit ps"
  }
}

# GATED SHARE
# Each clk_tx register's clock is traced back to the port, noting a regional gate on the way.
proc behind_gate {net cache_name} {
  upvar #0 $cache_name cache
  set path {}
  set answer 0
  for {set level 0} {$level < 64} {incr level} {
    set name [$net getName]
    if {[info exists cache($name)]} {
      set answer $cache($name)
      break
    }
    lappend path $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set answer [expr {[lsearch -exact $::gates [$inst getName]] >= 0}]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach name $path {
    set cache($name) $answer
  }
  return $answer
}

array set gate_cache {}
set gated 0
set total 0
foreach entry [register_pins clk_tx] {
  set term [sta::sta_to_db_pin [lindex $entry 0]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "no clock net at [get_full_name [lindex $entry 0]]"
    break
  }
  incr total
  incr gated [behind_gate [$term getNet] gate_cache]
}
if {$total > 0} {
  set share [expr {100.0 * $gated / $total}]
  figure clk_tx_gated_registers $gated
  figure clk_tx_gated_share_pct [format %.2f $share]
  if {$share < $gated_share_limit} {
    fail "[format %.2f $share]% of clk_tx registers behind the regional gates, under $gated_share_limit%"
  }
}

# LANE REGISTERS
set lane_pins [get_fanin -to [get_ports {lane0_data* lane1_data* lane2_data* lane3_data*}] -startpoints_only -flat]
figure lane_registers [llength $lane_pins]
if {[llength $lane_pins] != $lane_register_count} {
  fail "[llength $lane_pins] registers drive the lanes, not $lane_register_count"
} elseif {$tree_built} {
  set arrivals [lmap pin $lane_pins {arrival $pin rise max}]
  set lane_spread [spread $arrivals]
  figure lane_arrival_max_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]
  figure lane_arrival_spread_ps [format %.1f $lane_spread]
  if {$lane_spread > $lane_spread_limit} {
    fail "lane registers' clock arrivals spread [format %.1f $lane_spread] ps, over $lane_spread_limit ps"
  }
}

# SINK LIST
# With CLOCK_SINKS set, each clk_tx register's late and early clock arrival and the hold slack at its data
# input are written there, one line each, for a comparison of two layouts (scripts/compare_sinks.py).
if {$tree_built && [info exists env(CLOCK_SINKS)] && $env(CLOCK_SINKS) ne ""} {
  set sink_file [open $env(CLOCK_SINKS) w]
  puts $sink_file "# register late_ps early_ps hold_slack_ps, corner $corner"
  foreach entry [register_pins clk_tx] {
    lassign $entry pin edge
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    set data [get_pins -quiet "$inst/D"]
    set hold NA
    if {[llength $data] == 1} {
      set value [get_property $data slack_min]
      if {[string is double -strict $value]} {
        set hold [format %.1f $value]
      }
    }
    puts $sink_file [format "%s %.1f %.1f %s" $inst [arrival $pin $edge max] [arrival $pin $edge min] $hold]
  }
  close $sink_file
  puts "NOTE sink list written to $env(CLOCK_SINKS)"
}

# GATE ENABLES
# Each enable must be timed as a plain one-cycle check: no false path, no set_max_delay and no
# multicycle. The cycle is recovered from the required time, less the capture clock delay and the
# check's own margin.
set period [expr {[get_property [get_clocks clk_tx] period]}]
set suffix [expr {$tree_built ? "" : "_ideal"}]
foreach role {max min} {
  set worst ""
  foreach name $gates {
    set ends [find_timing_paths -to [get_pins $name/ENA] -path_delay $role -group_path_count 1]
    if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
      fail "$name/ENA has no [expr {$role eq "max" ? "setup" : "hold"}] check"
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set cycle [expr {$role eq "max" ? $required - $capture + $margin : $required - $capture - $margin}]
    set expected [expr {$role eq "max" ? $period : 0.0}]
    if {[$end is_path_delay] || abs($cycle - $expected) > $period / 2} {
      fail "$name/ENA is timed under an exception ([format %.0f $cycle] ps cycle)"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      fail "$name/ENA [expr {$role eq "max" ? "setup" : "hold"}] slack [format %.1f $slack] ps"
    }
  }
  if {$worst ne ""} {
    figure gate_enable_[expr {$role eq "max" ? "setup" : "hold"}]_slack${suffix}_ps [format %.1f $worst]
  }
}

finish
