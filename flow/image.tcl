foreach lef [lsort [glob $::env(FLOW_LEFS)/asap7_tech*.lef]] {
  read_lef $lef
}
foreach lef [glob $::env(FLOW_LEFS)/asap7sc7p5t_28_*_1x_*.lef $::env(FLOW_LEFS)/fake*.lef] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pins only: the supply grid and wires would hide them.
# A routed picture shows the signal and clock wires without the supplies.
set options {}
if {[info exists ::env(FLOW_WIRES)]} {
  foreach nets {Power Ground} {
    lappend options -display_option [list Nets/$nets false]
  }
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
  }
}
if {[info exists ::env(FLOW_HEAT_MAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(FLOW_HEAT_MAP)" true]
}
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 800}]
save_image -width $width {*}$options $::env(FLOW_IMAGE)
