source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] lef_outline.tcl]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]

if {![info exists ::env(VIEWS_CORNER)]} {
  # NETLIST
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS_VERILOG)

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
  lef_outline $::env(VIEWS_RAW_LEF) $::env(VIEWS_LEF)
} else {
  # LIBRARIES OF ONE CORNER
  # Every corner is modelled in a session of its own: with several corners
  # loaded, each model would get the slow corner's clock-to-output.
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        read_liberty [file join $::env(VIEWS_MACRO_LIB_DIR) [$master getName].lib]
      }
    }
  }

  # PARASITICS AND CONSTRAINTS
  # The constraints measure the port budgets from the mean register arrival,
  # which they do only once the tree is marked as built.
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # TIMING MODEL
  # A mode other than the functional one names its library apart.
  set library ${design}_$::env(VIEWS_CORNER)
  if {[info exists ::env(VIEWS_LIBRARY)]} {
    set library $::env(VIEWS_LIBRARY)
  }
  write_timing_model -library_name $library -cell_name $design $::env(VIEWS_LIB)
}
