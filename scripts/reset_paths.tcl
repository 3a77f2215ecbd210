set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "reset paths: FAIL, [llength $failures] misses"
    exit 1
  }
  puts "reset paths: PASS"
  exit 0
}

# INPUTS
foreach name {RESET_DEF RESET_SDC FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
foreach name {RESET_DEF RESET_SDC} {
  if {![file exists $env($name)]} {
    fail "no file at $env($name) ($name)"
    finish
  }
}

# LIBRARIES AND LAYOUT
# Structure alone is judged, so the slow corner without parasitics serves.
set platform $env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x28 fakeram7_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      fail "no single $group $vt library at SS"
      finish
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $env(RESET_DEF)

# CONSTRAINTS
# Functional mode, as sign-off reads it. The constraints name the cells and ports that a path from a
# reset port may reach, and bound each such path.
set ::HOLD_SCAN_ENABLE 1
read_sdc $env(RESET_SDC)
foreach name {resets reset_synchronizers flag_synchronizers reset_outputs} {
  if {![info exists ::$name] || [llength [set ::$name]] == 0} {
    fail "the constraints give no $name"
    finish
  }
}
set allowed [dict create]
foreach cell [concat $reset_synchronizers $flag_synchronizers] {
  dict set allowed [get_full_name $cell] 1
}
# The reset outputs are ports, or gate inputs where a path from a reset port ends in front of a port. Each
# must carry a bound from the reset ports.
set allowed_ends [dict create]
foreach end $reset_outputs {
  set end_name [get_full_name $end]
  dict set allowed_ends $end_name 1
  set bounded 0
  foreach path_end [find_timing_paths -from $resets -to $end -path_delay max] {
    if {[$path_end is_path_delay]} {
      set bounded 1
    }
  }
  if {!$bounded} {
    fail "reset output $end_name has no set_max_delay from the reset ports"
  }
}

# PATHS FROM THE RESET PORTS
# A reset port reaches the asynchronous pins of its synchronizers. The logic behind the outputs of those
# flops changes at once with the reset, so it may reach only another domain's synchronizer or a listed reset output
# (a port, or a gate input where the constraints end the path), and never a flop or memory pin that only the
# timed reset may drive.
set cleared [dict create]
foreach pin [get_fanout -from $resets -flat -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  dict set cleared [get_full_name $cell] $cell
  if {![dict exists $allowed [get_full_name $cell]]} {
    fail "[get_full_name $pin] takes a reset port but is not a listed reset synchronizer"
  }
}

set reached 0
dict for {name cell} $cleared {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      incr reached
      set end_name [get_full_name $end]
      if {[dict exists $allowed_ends $end_name]} {
        continue
      }
      if {[get_property $end is_port]} {
        fail "$name reaches port $end_name"
        continue
      }
      set end_cell [get_full_name [get_cells -of_objects $end]]
      if {![dict exists $allowed $end_cell]} {
        fail "$name reaches [get_full_name $end]"
      }
    }
  }
}
puts "NOTE [dict size $cleared] flops take a reset port, and their outputs reach $reached endpoints"
if {[dict size $cleared] == 0} {
  fail "no flop takes a reset port"
}
finish
