source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
dict with outline {}

# Macro corners go on a 0.432 um grid in x (sites and M5 tracks) and a
# 0.048 um grid in y, so that the macros' M4 pins lie on M4 tracks.
proc place_block {inst x y orient} {
  set x [expr {ceil($x / 0.432 - 1e-9) * 0.432}]
  set y [plan_snap $y 0.048]
  $inst setOrient $orient
  $inst setLocation [plan_dbu $x] [plan_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-34s %-18s %3s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [plan_microns [$master getWidth]] [plan_microns [$master getHeight]]]
}

# Finds the one macro of a master whose name matches a pattern
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# CHAIN MACROS
# Per arm, from the west edge: the ingress register strip, the FIFO column
# (pins east towards the chain logic), then the delay row of both chains.
set fifo_x [expr {$margin + $::plan_strip}]
foreach arm {north south} first {0 2} {
  set fifo_width 0.0
  set row_chains [list $first [expr {$first + 1}]]
  if {[info exists ::plan_row_order]} {
    set row_chains [dict get $::plan_row_order $arm]
  }
  foreach chain [list $first [expr {$first + 1}]] {
    set fifo [find_macro fakeregfile_64x64 "(^|\\.)u_chain${chain}\\..*u_fifo\\."]
    lassign [master_size $fifo] fifo_width fifo_height
    lassign [plan_band $chain] x0 y0 x1 y1
    if {$y1 - $y0 < $fifo_height + 2 * $::plan_macro_halo} {
      error "band of chain $chain is [expr {$y1 - $y0}] um, too low for its FIFO"
    }
    place_block $fifo $fifo_x [expr {($y0 + $y1 - $fifo_height) / 2.0}] MY
  }

  set x [expr {$fifo_x + $fifo_width + $::plan_fifo_channel}]
  set middle [plan_arm_middle $arm]
  if {[info exists ::plan_row_shift]} {
    set middle [expr {$middle + [dict get $::plan_row_shift $arm]}]
  }
  foreach chain $row_chains {
    set envelope [find_macro fakeram7_256x32 "(^|\\.)u_chain${chain}\\..*u_delay_env\\."]
    set phase [find_macro fakeram7_256x34 "(^|\\.)u_chain${chain}\\..*u_delay_phase\\."]
    lassign [master_size $envelope] envelope_width row_height
    lassign [master_size $phase] phase_width
    set y [expr {$middle - $row_height / 2.0}]
    place_block $envelope $x $y MY
    set x [expr {$x + $envelope_width + $::plan_pin_channel}]
    place_block $phase $x $y R0
    set x [expr {$x + $phase_width + $::plan_back_gap}]
  }
  if {$x > $notch_x - $margin} {
    error "the $arm delay row ends at $x um, past the arm"
  }
}

# SHARED UNIT
# Under the notch along the south edge: the coefficient memory with its pins
# east, facing the four state tables across the loader's channel, above a
# strip for the register-port registers.
set coefficients [find_macro fakeram7_128x64 "(^|\\.)u_common\\..*u_coef\\."]
lassign [master_size $coefficients] coefficient_width coefficient_height
set tables {}
for {set table 0} {$table < 4} {incr table} {
  lappend tables [find_macro fakeram7_64x28 "(^|\\.)u_common\\..*u_state${table}\\."]
}
lassign [master_size [lindex $tables 0]] table_width table_height
set span [expr {$coefficient_width + $::plan_pin_channel + $table_width}]
set x [expr {$notch_x + ($width - $margin - $notch_x - $span) / 2.0}]
set y [plan_snap [expr {$margin + $::plan_strip}] 0.048]
place_block $coefficients $x $y MY
set x [expr {$x + $coefficient_width + $::plan_pin_channel}]
# The tables' M4 obstructions are wide metal, which needs 72 nm, so they
# stand two M4 tracks apart.
foreach table $tables {
  place_block $table $x $y R0
  set y [expr {$y + ceil($table_height / 0.048) * 0.048 + 0.096}]
}
