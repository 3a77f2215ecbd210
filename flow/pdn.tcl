# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh of 1.6 um straps on M8
# and 2 um straps on M9, whose straps are the block's supply pins. Cut pitches
# from M6 up keep the via arrays inside the V6 to V8 spacing rules. The M5 to
# M8 straps stand twice as dense as the M9 pitch needs, because M5, M8, M6
# and M7, in that order, held most of the drop from the bump pads.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 9.36 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 18.72 -offset 3.0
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
