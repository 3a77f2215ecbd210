# Worst slack must agree to within 0.01 ps. A port path may differ by as much
# as the clock arrivals at the two sets' reference registers differ, late for
# setup and early for hold, because sign-off picks the register nearest the
# mean arrival anew at each corner, while the plain constraints name one
# register for all corners.
set exact 0.01

set found {}
set arrivals [dict create]
foreach path $argv {
  if {![regexp {([a-z]+)_([A-Z]+)_(signoff|plain)\.slack$} [file tail $path] -> mode corner set]} {
    puts "FAIL $path: not named MODE_CORNER_SET.slack"
    exit 1
  }
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    if {[lindex $line 2] eq "reference"} {
      lassign $line line_mode line_corner word clock late early
      dict set arrivals [list $mode $corner] $set $clock [list $late $early]
      continue
    }
    lassign $line line_mode line_corner check worst ports
    dict set found [list $mode $corner] $check $set [list $worst $ports]
  }
  close $handle
}

# Largest difference of the reference arrivals over the clocks, for setup
# (late) and for hold (early)
proc reference_offset {sets check} {
  set index [expr {$check eq "setup" ? 0 : 1}]
  set largest 0.0
  if {![dict exists $sets signoff] || ![dict exists $sets plain]} {
    return ""
  }
  dict for {clock times} [dict get $sets signoff] {
    if {![dict exists $sets plain $clock]} {
      return ""
    }
    set difference [expr {abs([lindex [dict get $sets plain $clock] $index] - [lindex $times $index])}]
    set largest [expr {max($largest, $difference)}]
  }
  return $largest
}

set failures {}
set offsets {}
set rows {}
set port_rows {}
dict for {key checks} $found {
  lassign $key mode corner
  set row [list $mode $corner]
  set port_row [list $mode $corner]
  foreach check {setup hold} {
    if {![dict exists $checks $check signoff] || ![dict exists $checks $check plain]} {
      lappend failures "$mode $corner $check: a constraint set is missing"
      lappend row - - -
      lappend port_row - - -
      continue
    }
    lassign [dict get $checks $check signoff] worst ports
    lassign [dict get $checks $check plain] plain_worst plain_ports
    set difference [expr {$plain_worst - $worst}]
    lappend row [format %.3f $worst] [format %.3f $plain_worst] [format %+.3f $difference]
    set tolerance $exact
    if {$ports eq "-" || $plain_ports eq "-"} {
      lappend port_row $ports $plain_ports [expr {$ports eq $plain_ports ? "" : "missing"}]
      if {$ports ne $plain_ports} {
        lappend failures "$mode $corner $check: port paths are timed with one set only"
      }
    } else {
      set port_difference [expr {$plain_ports - $ports}]
      set offset [reference_offset [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {}}] $check]
      lappend port_row [format %.3f $ports] [format %.3f $plain_ports] [format %+.3f $port_difference]
      if {$offset eq ""} {
        lappend failures "$mode $corner $check: the reference registers of a constraint set are missing"
        set offset 0.0
      }
      set offset [expr {$offset + $exact}]
      lappend offsets [format "%s %s %s: port paths may differ by %.3f ps" $mode $corner $check $offset]
      if {abs($port_difference) > $offset} {
        lappend failures [format "%s %s %s: port paths differ by %.3f ps, the references by %.3f ps" \
          $mode $corner $check $port_difference $offset]
      }
      if {abs($worst - $ports) < $exact} {
        set tolerance $offset
      }
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s %s: worst slack differs by %.3f ps" $mode $corner $check $difference]
    }
  }
  lappend rows $row
  lappend port_rows $port_row
}

set head [format "%-6s %-6s | %10s %10s %8s | %10s %10s %8s" mode corner "setup SO" "setup PL" diff "hold SO" "hold PL" diff]
puts "Worst slack (ps), sign-off constraints (SO) against the plain ones (PL)"
puts $head
foreach row $rows {
  puts [format "%-6s %-6s | %10s %10s %8s | %10s %10s %8s" {*}$row]
}
puts ""
puts "Worst port path slack (ps)"
puts $head
foreach row $port_rows {
  puts [format "%-6s %-6s | %10s %10s %8s | %10s %10s %8s" {*}$row]
}

puts ""
foreach line $offsets {
  puts $line
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "views compare: FAIL"
  exit 1
}
puts "views compare: PASS"
