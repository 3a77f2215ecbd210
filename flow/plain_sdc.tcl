source [file join [file dirname [info script]] view_layout.tcl]

# LAYOUT
# Every corner is loaded, so that each port delay counts from the register
# nearest the mean clock arrival at all of them.
view_layout $::env(VIEWS_CORNERS)

# RECORDING
# Each constraint command notes its call, the source line and the arguments
# as the timer gets them (objects and computed values), then runs. The
# wrapper's lines must read as Tcl lists, since the timer parses the frames
# of its callers for its messages.
set plain_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_clock_gating_check set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_driving_cell set_input_transition set_load set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_sense set_clock_sense group_path
}
set plain_calls {}
namespace eval ::plain_real {}

# The call as written, and the file and line of the sourced command that
# holds it: a call in a loop body is placed by its loop.
proc ::plain_real::note {command arguments} {
  set level [expr {[info frame] - 2}]
  set written [dict get [info frame $level] cmd]
  while {$level > 1 && !([dict get [info frame $level] type] eq "source" && [dict exists [info frame $level] file])} {
    incr level -1
  }
  set frame [info frame $level]
  if {![dict exists $frame file]} {
    error "plain SDC: $command was not called from a sourced file: $written"
  }
  lappend ::plain_calls [list $command $arguments $written [file normalize [dict get $frame file]] [dict get $frame line]]
}

foreach command $plain_commands {
  rename ::$command ::plain_real::$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    ::plain_real::note @COMMAND@ $args
    uplevel 1 ::plain_real::@COMMAND@ $args
  }]
}

# SOURCE CONSTRAINTS
# As sign-off reads them: with the mode's variables, from the project's root,
# with the tree built.
foreach setting $::env(VIEWS_SDC_VARS) {
  lassign [split $setting =] name value
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set source_sdc [file normalize $::env(VIEWS_SDC)]

# A constraint command that is not recorded would be lost from the plain
# text, so the source may start a line with no other.
set handle [open $source_sdc]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*((set|create|remove|reset)_[A-Za-z_]+)(\s|$)} $line -> word] && $word ni $plain_commands} {
    error "plain SDC: $source_sdc:$number: $word has no plain form here"
  }
}
close $handle
cd $::env(VIEWS_ROOT)
if {[catch {source $source_sdc} message]} {
  puts $::errorInfo
  exit 1
}
puts "Plain SDC: [llength $plain_calls] constraint commands in $source_sdc"

# OBJECTS AS QUERIES
proc plain_type {value} {
  set types [lsort -unique [lmap word $value {
    expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type] ? $type : "-"}
  }]]
  if {[llength $value] == 0 || [llength $types] != 1 || $types eq "-"} {
    return ""
  }
  return $types
}

proc plain_braced {names} {
  return "{[join $names]}"
}

# A bus whose every bit is in the list goes as one pattern.
proc plain_port_words {ports} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set buses [dict create]
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend words $name
    }
  }
  dict for {bus bits} $buses {
    set every [lsort -dictionary [lmap port [get_ports -quiet $bus*] {get_full_name $port}]]
    if {$every eq $bits} {
      lappend words $bus*
    } else {
      lappend words {*}$bits
    }
  }
  return [lsort -dictionary $words]
}

proc plain_same {objects query} {
  set wanted [lsort -unique [lmap object $objects {get_full_name $object}]]
  set found [lsort -unique [lmap object [uplevel #0 $query] {get_full_name $object}]]
  return [expr {$wanted eq $found}]
}

proc plain_query {command type objects} {
  switch $type {
    Port {
      set names [lsort [lmap port $objects {get_full_name $port}]]
      foreach every {all_inputs all_outputs} {
        if {$names eq [lsort [lmap port [$every] {get_full_name $port}]]} {
          return "\[$every\]"
        }
      }
      set query "get_ports [plain_braced [plain_port_words $objects]]"
    }
    Pin {
      set query "get_pins [plain_braced [lsort -dictionary [lmap pin $objects {get_full_name $pin}]]]"
    }
    Clock {
      set query "get_clocks [plain_braced [lsort -unique [lmap clock $objects {get_name $clock}]]]"
    }
    Instance {
      set query "get_cells [plain_braced [lsort -dictionary [lmap inst $objects {get_full_name $inst}]]]"
    }
    LibertyCell {
      # A library cell's derate is given on its instances, by name.
      if {$command ne "set_timing_derate"} {
        error "plain SDC: $command names library cells"
      }
      set masters [lmap cell $objects {get_name $cell}]
      set insts {}
      foreach inst [get_cells *] {
        if {[get_property $inst ref_name] in $masters} {
          lappend insts [get_full_name $inst]
        }
      }
      return "\[get_cells [plain_braced [lsort -dictionary $insts]]\]"
    }
    default {
      error "plain SDC: $command takes objects of type $type"
    }
  }
  if {![plain_same $objects $query]} {
    error "plain SDC: '$query' does not give back the objects of $command"
  }
  return "\[$query\]"
}

proc plain_word {command word} {
  set type [plain_type $word]
  if {$type ne ""} {
    return [plain_query $command $type $word]
  }
  if {[string is double -strict $word]} {
    return [format %.9g $word]
  }
  return [list $word]
}

# SOURCE LINES
proc plain_lines {file} {
  if {![info exists ::plain_files($file)]} {
    set handle [open $file]
    set ::plain_files($file) [split [read $handle] \n]
    close $handle
  }
  return $::plain_files($file)
}

# The comment lines that open the call's paragraph and any right above the
# call, and the comment at the end of its own line
proc plain_site {written file line} {
  set lines [plain_lines $file]
  set at [expr {$line - 1}]
  set first [string trim [lindex [split $written \n] 0]]
  for {set index $at} {$index < [llength $lines] && [string trim [lindex $lines $index]] ne ""} {incr index} {
    if {[string first $first [string trim [lindex $lines $index]]] == 0} {
      set at $index
      break
    }
  }
  set start $at
  while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} {
    incr start -1
  }
  set above {}
  for {set index $start} {$index < $at && [regexp {^\s*#} [lindex $lines $index]]} {incr index} {
    lappend above [string trim [lindex $lines $index]]
  }
  set near {}
  for {set index [expr {$at - 1}]} {$index > $start && [regexp {^\s*#} [lindex $lines $index]]} {incr index -1} {
    set near [linsert $near 0 [string trim [lindex $lines $index]]]
  }
  foreach comment $near {
    if {$comment ni $above} {
      lappend above $comment
    }
  }
  set tail ""
  regexp {;\s*(#.*)$} [lindex $lines $at] -> tail
  return [list "$file:$start" $above [string trim $tail]]
}

# PLAIN TEXT
# Port delays of one paragraph that differ only in their ports are merged.
set paragraphs {}
foreach call $plain_calls {
  lassign $call command arguments written file line
  lassign [plain_site $written $file $line] paragraph comments tail
  if {![dict exists $paragraphs $paragraph]} {
    dict set paragraphs $paragraph [list $comments {}]
  }
  lassign [dict get $paragraphs $paragraph] comments calls
  set words [lmap word $arguments {plain_word $command $word}]
  set ports {}
  if {$command in {set_input_delay set_output_delay} && "-add_delay" ni $arguments} {
    set ports [lindex $arguments end]
    set words [lrange $words 0 end-1]
  }
  set key [list $command {*}$words]
  set index [lsearch -exact -index 0 $calls $key]
  if {[llength $ports] && $index >= 0} {
    lassign [lindex $calls $index] key other tail
    lset calls $index [list $key [concat $other $ports] $tail]
  } else {
    lappend calls [list $key $ports $tail]
  }
  dict set paragraphs $paragraph [list $comments $calls]
}

set text "set sdc_version 2.1\n"
append text "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F\n"

# The timer's switch for the asynchronous clear arcs is a variable, not a command, so it is copied on its own.
if {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} {
  append text "\n# Timing runs through the asynchronous clear arcs, so that the paths from the resets are bounded.\n"
  append text "set sta_preset_clear_arcs_enabled 1\n"
}
set propagated 0
dict for {paragraph entry} $paragraphs {
  lassign $entry comments calls
  append text \n
  foreach comment $comments {
    append text $comment \n
  }
  set clocks 0
  foreach call $calls {
    lassign $call key ports tail
    set line [join $key]
    if {[llength $ports]} {
      append line " " [plain_query [lindex $key 0] Port $ports]
    }
    if {$tail ne ""} {
      append line " ;$tail"
    }
    append text $line \n
    if {[lindex $key 0] eq "create_clock"} {
      set clocks 1
    }
  }
  # The tree is built, so every clock is propagated.
  if {$clocks && !$propagated} {
    append text "set_propagated_clock \[all_clocks\]\n"
    set propagated 1
  }
}

set handle [open $::env(VIEWS_PLAIN) w]
puts -nonewline $handle $text
close $handle
puts "Plain SDC: [llength [split $text \n]] lines in $::env(VIEWS_PLAIN)"
