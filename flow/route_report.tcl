source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# TIMING AND CLOCKS ON GLOBAL ROUTES
stage_report 5_grt
set report [open [file join $::env(REPORTS_DIR) 5_clock_trunk.rpt] w]
foreach line [clock_figures] {
  puts $line
  puts $report $line
}
close $report
