source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
dict with outline {}

# Cells placed here stay FIRM through global placement. The lane registers
# and enable flops are set free again after it, so that repair can size them
# and the legalizer can settle them; the gates then move to the middle of
# what they clock and stay FIRM there.
anchor_start

proc single_input {inst} {
  set inputs 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
      set input $term
    }
  }
  return [expr {$inputs == 1 ? $input : ""}]
}

# REGIONAL CLOCK GATES AND THEIR ENABLE FLOPS
foreach gate_name {u_cg_chain0 u_cg_chain1 u_cg_chain2 u_cg_chain3 u_cg_common} {
  set gate [regional_gate $gate_name]
  lassign [plan_tap $gate_name] x y
  anchor_gate $gate $x $y
}

# LANE REGISTERS
# Each lane register sits just inside the notch edge, level with its pin.
# Along the south-facing edge the pins are closer than a flop is wide, so
# odd bits take the next row down.
proc lane_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set lanes 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane([0-3])_data\[(\d+)\]$} [$bterm getName] -> lane bit]} {
    continue
  }
  set flop [lane_register [$bterm getName]]
  if {$flop eq ""} {
    error "no register drives [$bterm getName]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [plan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set flop_width [plan_microns [[$flop getMaster] getWidth]]
  if {$lane < 2} {
    anchor $flop [expr {$notch_x - $margin - 1.62 - $flop_width}] $pin_y
  } else {
    set row [expr {$bit % 2 + 1}]
    anchor $flop [expr {$pin_x - $flop_width / 2.0}] [expr {$notch_y - $margin - 1.08 - 0.27 * $row}]
  }
  incr lanes
}
puts "Anchor: $lanes lane registers along the notch edges"

