source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] .. clock.tcl]
source [file join [file dirname [info script]] .. stage_report.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# TIMING AND CLOCKS, EXTRACTED
# The stage reads its parasitics once; each corner gets them again, or the
# fast corner keeps part of the slow one's.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
stage_report 6_final
set report [open [file join $::env(REPORTS_DIR) 6_clock_trunk.rpt] w]
foreach line [clock_figures] {
  puts $line
  puts $report $line
}
close $report

# DROP AT THE BUMP PADS
set folder [file join $::env(RESULTS_DIR) bumps]
file mkdir $folder
write_bump_files $folder $::env(VOLTAGE)
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(VOLTAGE) : 0.0}]
  analyze_power_grid -net $net -corner slow -vsrc [file join $folder $net.vsrc] \
    -error_file [file join $::env(REPORTS_DIR) 6_ir_$net.rpt] \
    -voltage_file [file join $::env(REPORTS_DIR) 6_ir_$net.csv]
}

# PAD TABLE
bump_count_report
write_pad_table [file join $::env(RESULTS_DIR) bump_pads.txt]
