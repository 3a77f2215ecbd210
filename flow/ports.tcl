# PORT BUFFERS
# Timing-driven placement may take the buffer off a port whose only loads are
# close by (an asynchronous reset, say). Every signal port that meets logic
# directly gets one again, kept from later repairs.
proc buffer_bare_ports {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 0} {
      continue
    }
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set point [list [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [plan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location [plan_into_core {*}$point] \
      -buffer_name port_buffer -net_name port_buffer]
    lappend added [get_full_name $buffer]
    puts "Port buffer on [$bterm getName]"
  }
  if {[llength $added] > 0} {
    set_dont_touch $added
  }
  return $added
}
