source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
dict with outline {}

# Pins are 0.24 um long, lie on a track of their layer and reach inwards
# from their edge.
set ::pin_length 0.24

proc track_snap {layer_name value} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [plan_microns $origin]
  set step [plan_microns $step]
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Places one port on an edge of the die; side is the direction in which
# that edge faces outwards (the notch's west-facing edge faces east).
proc edge_pin {port side position edge} {
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set half [expr {$::pin_length / 2.0}]
  set position [track_snap $layer $position]
  switch $side {
    west  { set location [list [expr {$edge + $half}] $position] }
    east  { set location [list [expr {$edge - $half}] $position] }
    south { set location [list $position [expr {$edge + $half}]] }
    north { set location [list $position [expr {$edge - $half}]] }
  }
  if {$side in {west east}} {
    set size [list $::pin_length 0.024]
  } else {
    set size [list 0.024 $::pin_length]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  dict set ::placed_ports $port 1
}

proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set ::placed_ports [dict create]

# WEST EDGE
# Each chain's 62 ingress bits sit beside its FIFO, centred on its band.
set pitch 0.432
set data [bus_bits in_data]
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [plan_band $chain] x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2.0}]
  for {set bit 0} {$bit < 62} {incr bit} {
    set position [expr {$centre + ($bit - 30.5) * $pitch}]
    edge_pin [lindex $data [expr {62 * $chain + $bit}]] west $position 0.0
  }
}
edge_pin in_valid west [expr {$notch_y + 0.96}] 0.0
edge_pin clk_bb west $notch_y 0.0
edge_pin in_ready west [expr {$notch_y - 0.96}] 0.0

# NOTCH EDGES
# The serializer's pin order: from the inner corner outwards, lane 1 then
# lane 0 on the west-facing edge and lane 2 then lane 3 on the south-facing
# edge, bit 0 of each lane first. Pins are 0.96 um apart, or the widest
# multiple of the 0.048 um track pitch that fits the shorter notch edge,
# 1.92 um from the corner and 1.92 um between lanes.
set ::lane_start 1.92
set ::lane_gap 1.92
set edge_room [expr {min($height - $notch_y, $width - $notch_x) - $margin - $::lane_start - $::lane_gap - 0.96}]
set ::lane_pitch [expr {min(0.96, floor($edge_room / 64.0 / 0.048) * 0.048)}]
if {$::lane_pitch < 0.192} {
  error "the notch edges are too short for the lane pins"
}
puts [format "Pins: lane pin pitch %.3f um" $::lane_pitch]
proc lane_offset {slot bit} {
  return [expr {$::lane_start + $slot * (32 * $::lane_pitch + $::lane_gap) + $bit * $::lane_pitch}]
}
foreach {lane slot} {1 0 0 1} {
  foreach port [bus_bits lane${lane}_data] {
    regexp {\[(\d+)\]} $port -> bit
    edge_pin $port east [expr {$notch_y + [lane_offset $slot $bit]}] $notch_x
  }
}
foreach {lane slot} {2 0 3 1} {
  foreach port [bus_bits lane${lane}_data] {
    regexp {\[(\d+)\]} $port -> bit
    edge_pin $port north [expr {$notch_x + [lane_offset $slot $bit]}] $notch_y
  }
}
edge_pin clk_tx north [expr {$notch_x + 0.48}] $notch_y

# SOUTH EDGE
# Scan ports spread under the west part, the register port, radio state,
# clk_cfg and the resets under the notch beside the shared unit.
set scan_ports [list scan_en]
foreach input [bus_bits scan_in] output [bus_bits scan_out] {
  lappend scan_ports $input $output
}
set south_ports [list rst_tx_n rst_bb_n radio_strobe {*}[bus_bits radio_state] \
  rst_cfg_n clk_cfg cfg_req cfg_we {*}[bus_bits cfg_addr] {*}[bus_bits cfg_wdata] \
  cfg_ack {*}[bus_bits cfg_rdata]]

proc spread {ports side start end edge} {
  set count [llength $ports]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach port $ports {
    edge_pin $port $side [expr {$start + ($index + 0.5) * $step}] $edge
    incr index
  }
}
spread $scan_ports south [expr {$margin + 1.0}] [expr {$notch_x - 1.0}] 0.0
spread $south_ports south [expr {$notch_x + 1.0}] [expr {$width - $margin - 1.0}] 0.0

# Every port must have found its place.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $::placed_ports [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a place: $missing"
}
puts "Pins: [dict size $::placed_ports] ports placed"
