source [file join [file dirname [info script]] plan.tcl]

# GATES AT THE MIDDLE OF THEIR REGIONS
# Each regional gate moves to the centroid of the registers and macros that
# it clocks, which is where its subtree will be rooted; the trunk is built
# to these points.
foreach gate_name {u_cg_chain0 u_cg_chain1 u_cg_chain2 u_cg_chain3 u_cg_common} {
  set gate [regional_gate $gate_name]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term getInst] ne $gate} {
      set box [[$term getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  $gate setPlacementStatus PLACED
  foreach flop [enable_flops $gate] {
    $flop setPlacementStatus PLACED
  }
  anchor_start
  anchor_gate $gate [plan_microns [expr {$sum_x / $sinks}]] [plan_microns [expr {$sum_y / $sinks}]]
}

# RELEASE ANCHORS
# The lane registers and enable flops were held FIRM through global
# placement. They go back to PLACED, so that repair can size them and the
# legalizer can settle them; the clock gates stay FIRM.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] \
      && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released anchored flops"

# CONSTRAINED ENDPOINTS
# Every endpoint must be timed; the port buffers are in by now.
set unconstrained 0
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
puts $setup_report
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $setup_report -> verb unconstrained] && $unconstrained > 0} {
  error "$unconstrained unconstrained endpoints"
}

set stage global_place
source [file join [file dirname [info script]] place_report.tcl]
