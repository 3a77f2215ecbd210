# SCAN FLOPS

# Synchronizer stages and the reset synchronizers stay out of the chains.
proc scan_excluded {name} {
  if {[regexp {(^|\.)u_rst_(tx|bb|cfg)\.} $name]} {
    return 1
  }
  return [regexp {(^|\.)(meta_q|sync_q)(\\|\[|\$|$)} $name]
}

# Scan twin of a plain flop master, or "" for any other master. The second
# element is 1 where the flop has Q and the twin only QN.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive vt]} {
    return [list SDF${edge}x${drive}_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_\w+)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_$vt 1]
  }
  return ""
}

proc scan_candidate {inst} {
  if {[scan_twin [[$inst getMaster] getName]] eq ""} {
    return 0
  }
  return [expr {![scan_excluded [$inst getName]]}]
}

proc scan_flop {inst} {
  return [regexp {^SDF[HL]x[1-4]_} [[$inst getMaster] getName]]
}

proc input_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc output_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}
