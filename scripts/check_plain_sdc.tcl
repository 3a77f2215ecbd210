# Each file is run in an interpreter that knows only plain SDC commands and
# object queries, so a variable, a proc, a source or any other Tcl fails it.
# Every exception must have a comment on its line or right above it.
set commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_clock_gating_check set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_driving_cell set_input_transition set_load set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_sense set_clock_sense group_path set_units
}
set queries {get_ports get_pins get_cells get_clocks all_inputs all_outputs all_clocks}
set exceptions {
  set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing
  set_clock_groups set_logic_zero set_logic_one set_sense set_clock_sense
}

proc sdc_version {args} {
  if {$args ni {{sdc_version 2.1} {sta_preset_clear_arcs_enabled 1}}} {
    error "set is allowed only as 'set sdc_version 2.1' and 'set sta_preset_clear_arcs_enabled 1'"
  }
}

set failed 0
foreach path $argv {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set reader [interp create]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command $commands {
    $reader alias $command list $command
  }
  foreach query $queries {
    $reader alias $query list $query
  }
  $reader alias set sdc_version
  set problems {}
  if {[catch {$reader eval $text} message]} {
    lappend problems $message
  }
  interp delete $reader

  set lines [split $text \n]
  set count 0
  set excepted 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    incr count
    if {[lindex [split $line] 0] ni $exceptions} {
      continue
    }
    incr excepted
    set above [string trim [lindex $lines $index-1]]
    if {![regexp {;\s*#\s*\S} $line] && [string index $above 0] ne "#"} {
      lappend problems "line [expr {$index + 1}]: exception without a comment"
    }
  }

  if {[llength $problems]} {
    foreach problem $problems {
      puts "FAIL $path: $problem"
    }
    set failed 1
  } else {
    puts "plain SDC: $path: $count commands, $excepted exceptions, each with its comment"
  }
}
exit $failed
