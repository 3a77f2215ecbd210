source [file join [file dirname [info script]] scan.tcl]

# SCAN SWAP
# The scan twins have pins the plain flops lack, so each flop is rebuilt
# under its own name on the same nets. SI stays open until the chains are
# stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set inverted_count 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![scan_candidate $inst]} {
    if {![scan_flop $inst] && ![regexp {^ICG} [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  lassign [scan_twin [$master getName]] twin_name inverted
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm SE] connect $scan_enable
  if {$inverted} {
    # A Q flop has no twin with Q: the twin gets the complement of D, so its
    # QN carries what Q did.
    set complement [odb::dbNet_create $block ${name}_scan_d]
    set gate [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${name}_scan_inv]
    [$gate findITerm A] connect [dict get $nets D]
    [$gate findITerm Y] connect $complement
    [$flop findITerm D] connect $complement
    [$flop findITerm QN] connect [dict get $nets Q]
    incr inverted_count
  } else {
    [$flop findITerm D] connect [dict get $nets D]
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $inverted_count of them behind an inverter"
puts "Scan swap: [llength $kept] flops kept out of the chains"
foreach name [lsort $kept] {
  puts "  $name"
}
