source [file join [file dirname [info script]] plan.tcl]

if {![info exists stage]} {
  set stage detail_place
}
set block [ord::get_db_block]
set outline [plan_outline]
dict with outline {}

# UTILIZATION OVER THE L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[plan_microns [$master getWidth]] * [plan_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) "3_${stage}_pbg.rpt"]
set figures [format "%s: cells %.1f um2, macros %.1f um2, utilization over the L %.2f %%" \
  $stage $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $figures
report_worst_slack -max -digits 1
report_tns -max -digits 1
set out [open $report w]
puts $out $figures
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} >> $report
