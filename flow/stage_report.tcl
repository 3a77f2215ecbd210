# Worst slack of one side at one corner, over all path groups
proc scene_slack {side scene} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S.*?)\s+(-?[0-9.]+)\s*$} $line -> group slack] && $group ne "Group"} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "no slack reported for $side at $scene"
  }
  return $worst
}

# Summary lines and the worst paths of a stage, into REPORTS_DIR
proc stage_report {stage} {
  set summary {}
  foreach scene {slow fast} {
    lappend summary [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $scene \
      [scene_slack max $scene] [scene_slack min $scene]]
  }
  with_output_to_variable tns_setup {report_tns -max -digits 1}
  with_output_to_variable tns_hold {report_tns -min -digits 1}
  lappend summary "$stage: [string trim $tns_setup], [string trim $tns_hold]"
  set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
  set out [open $report w]
  foreach line $summary {
    puts $line
    puts $out $line
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout cap slew} >> $report
}
