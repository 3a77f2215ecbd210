source [file join [file dirname [info script]] .. plan.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 PATTERN
# The VDD and VSS straps of a pair stand 4 um apart, and pairs 18.72 um.
# With the first VDD centre p, the pattern is its own mirror image about the
# box's vertical centre line, with VSS's straps where VDD's are mirrored,
# when W - 2 p - 4 is an odd multiple of 18.72 um. The pads, on every second
# strap of each rail, are then mirrored too, and both rails are equally far
# from their pads. The largest such n that keeps the first VSS pad on the die
# is taken.
set outline [plan_outline]
dict with outline {}
set pair_pitch 18.72
set pair_gap 4.0
set steps [expr {int(floor(($width - $pair_gap - 2 * 3.0) / $pair_pitch))}]
if {$steps % 2 == 0} {
  incr steps -1
}
set ::m9_first_vdd [expr {($width - $pair_gap - $steps * $pair_pitch) / 2.0}]
set m9_offset [format %.3f [expr {$::m9_first_vdd - $margin}]]
puts [format "Grid: first VDD strap on M9 at %.3f um, offset %s um, n = %d" $::m9_first_vdd $m9_offset $steps]

# CORE GRID
# 1.0's grid, but for the place of the M9 pattern.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 9.36 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 18.72 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 stripes across the whole macro. The core's
# M5 straps run over the FIFOs and tables and drop onto them.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x28 fakeram7_128x64} \
  -halo 0.27 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The delay memories draw the most current, so their rows get their own
# denser M5 to M7 straps.
define_pdn_grid -name delay_rows -macro -cells {fakeram7_256x32 fakeram7_256x34} \
  -halo 0.27 -voltage_domains CORE
add_pdn_stripe -grid delay_rows -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid delay_rows -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid delay_rows -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.5
add_pdn_connect -grid delay_rows -layers {M4 M5}
add_pdn_connect -grid delay_rows -layers {M5 M6}
add_pdn_connect -grid delay_rows -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid delay_rows -layers {M7 M8} -cut_pitch 0.078
