source [file join [file dirname [info script]] .. flow view_layout.tcl]

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set result [open $::env(VIEWS_RESULT) w]
set paths_file [expr {[info exists ::env(VIEWS_PATHS)] ? [file normalize $::env(VIEWS_PATHS)] : ""}]

proc fail {message} {
  puts "view timing: FAIL $message"
  exit 1
}

# LAYOUT AND PARASITICS
# Parasitics of another layout leave drivers with only part of their net
# annotated, which would time quietly with wire estimates.
view_layout $corner
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation report: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers only partly annotated by $::env(VIEWS_SPEF_$corner): parasitics of another layout"
}

# CONSTRAINTS
# Read as sign-off reads them: the mode's variables, from the project's
# root, with the tree built, propagated clocks and on-chip variation, and
# the parasitics read again once the constraints are in.
foreach setting $::env(VIEWS_SDC_VARS) {
  lassign [split $setting =] name value
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set sdc [file normalize $::env(VIEWS_SDC)]
cd $::env(VIEWS_ROOT)
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
view_parasitics $corner 0

# WORST SLACK
# Port paths on their own, since their budgets count from the reference
# register that the constraints name.
proc worst_of {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {check side} {setup max hold min} {
  set inputs [worst_of $side -from [all_inputs -no_clocks]]
  set outputs [worst_of $side -to [all_outputs]]
  set ports [lindex [lsort -real [concat $inputs $outputs]] 0]
  puts $result [format "%s %s %s %.3f %s" $mode $corner $check [worst_slack -$side] \
    [expr {$ports eq "" ? "-" : [format %.3f $ports]}]]
}

# REFERENCE REGISTERS
# A port budget counts from the clock arrival at its reference pin, so between two constraint sets a
# port path can differ by the difference of their references' arrivals, and by nothing else. The
# sign-off constraints keep their references in the variable outside, the plain ones name them.
set references [dict create]
if {[info exists ::outside]} {
  dict for {clock words} $::outside {
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      dict set references $clock [get_full_name [lindex $words [expr {$at + 1}]]]
    }
  }
} else {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach {match clock name} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $name
  }
}
dict for {clock name} $references {
  set pin [get_pins $name]
  puts $result [format "%s %s reference %s %.3f %.3f" $mode $corner $clock \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $result

# WORST PATHS
# The main stages of the worst setup and hold path, from the timer's own
# report with input pins, so that wire and cell delays stand apart.
if {$paths_file eq ""} {
  exit 0
}

proc path_summary {mode corner check side} {
  with_output_to_variable text [list report_checks -path_delay $side -format full -fields {input_pins} -digits 1 \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  set reports [lrange [split [regsub -all {\nStartpoint:} "\n$text" "\x01Startpoint:"] \x01] 1 end]
  foreach report $reports {
    if {![regexp {([-0-9.]+)\s+slack} $report -> slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $report
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    fail "no $check path at $corner"
  }

  regexp {Startpoint: (\S+)} $worst -> start
  regexp {Endpoint: (\S+)} $worst -> end
  set launch 0.0
  set capture 0.0
  set external_in 0.0
  set external_out 0.0
  set uncertainty 0.0
  set crpr 0.0
  set margin 0.0
  set bound 0.0
  set cells {}
  set wires {}
  set half launch
  set data 0
  foreach line [split $worst \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
      set $half $delay
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set half capture
      set data 0
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+input external delay} $line -> delay]} {
      set external_in $delay
      set data 1
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+output external delay} $line -> delay]} {
      set external_out [expr {abs($delay)}]
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
      set uncertainty $delay
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay} $line -> delay]} {
      set bound $delay
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library (setup|hold) time} $line -> delay]} {
      set margin $delay
      continue
    }
    if {$half ne "launch" || ![regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay pin cell]} {
      continue
    }
    if {!$data} {
      set data 1
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq "" || [get_property $object direction] eq "input"} {
      lappend wires [list $delay $pin]
    } else {
      lappend cells [list $delay [file dirname $pin] $cell]
    }
  }

  set cell_sum [tcl::mathop::+ 0.0 {*}[lmap item $cells {lindex $item 0}]]
  set wire_sum [tcl::mathop::+ 0.0 {*}[lmap item $wires {lindex $item 0}]]
  set largest {}
  foreach item [lrange [lsort -real -decreasing -index 0 $cells] 0 2] {
    lassign $item delay inst cell
    lappend largest [format "%s %s %.1f" $inst [regsub {_ASAP7_75t} $cell ""] $delay]
  }
  if {[llength $wires]} {
    lassign [lindex [lsort -real -decreasing -index 0 $wires] 0] delay pin
    lappend largest [format "wire to %s %.1f" $pin $delay]
  }

  # What limits the path, by the largest share of its budget. Skew counts
  # with the pessimism that the shared clock path gives back.
  set skew [expr {$capture - $launch + $crpr}]
  set data [expr {$cell_sum + $wire_sum}]
  if {[string match {*(in)*} $worst]} {
    set limit [format "port budget, input delay %.1f ps" $external_in]
  } elseif {[string match {*(out)*} $worst]} {
    set limit [format "port budget, output delay %.1f ps" $external_out]
  } elseif {$bound != 0.0} {
    set limit [format "crossing bound of %.0f ps" $bound]
  } elseif {$check eq "setup" && $skew < -20.0} {
    set limit [format "clock skew, capture %.1f ps before launch" [expr {-$skew}]]
  } elseif {$check eq "setup" && $wire_sum > 0.3 * $data} {
    set limit [format "wire, %.1f of %.1f ps" $wire_sum $data]
  } elseif {$check eq "setup"} {
    set limit [format "logic depth, %d cells" [llength $cells]]
  } elseif {$skew > 0.5 * $data} {
    set limit [format "clock skew, capture %.1f ps after launch" $skew]
  } else {
    set limit [format "short path, %d cell%s and %.1f ps of skew against a %.1f ps hold time" \
      [llength $cells] [expr {[llength $cells] == 1 ? "" : "s"}] $skew [expr {abs($margin)}]]
  }

  set lines {}
  lappend lines [format "%s %s %s: slack %+.1f ps, limited by %s" $mode $corner $check $worst_slack $limit]
  lappend lines "  from $start"
  lappend lines "  to   $end"
  lappend lines [format "  launch latency %.1f, data %.1f (cells %.1f in %d, wires %.1f), capture latency %.1f" \
    $launch [expr {$cell_sum + $wire_sum + $external_in}] $cell_sum [llength $cells] $wire_sum $capture]
  set required [expr {$external_out != 0.0 ? [format "output delay %.1f" $external_out] : \
    [format "%s time %.1f" $check [expr {abs($margin)}]]}]
  lappend lines [format "  uncertainty %.1f, reconvergence pessimism %.1f, %s" [expr {abs($uncertainty)}] $crpr $required]
  lappend lines "  largest: [join $largest {, }]"
  return $lines
}

set paths [open $paths_file w]
foreach {check side} {setup max hold min} {
  puts $paths [join [path_summary $mode $corner $check $side] \n]
}
close $paths
