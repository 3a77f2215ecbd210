# LAYOUT FOR TIMING
# The final DEF with the kit's LEFs, each corner's cell libraries from
# VIEWS_LIBS_<corner>, the memories' own Liberty and the parasitics from
# VIEWS_SPEF_<corner>. With more than one corner each gets a scene of its own.
proc view_layout {corners} {
  set lefs $::env(VIEWS_LEF_DIR)
  read_lef [file join $lefs asap7_tech_1x_201209.lef]
  foreach lef [lsort [glob [file join $lefs asap7sc7p5t_28_*_1x_*.lef] [file join $lefs fake*.lef]]] {
    read_lef $lef
  }

  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {$several ? [list -corner $corner] : {}}]
    foreach lib $::env(VIEWS_LIBS_$corner) {
      read_liberty {*}$scene $lib
    }
  }

  read_def $::env(VIEWS_DEF)
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  foreach corner $corners {
    set scene [expr {$several ? [list -corner $corner] : {}}]
    foreach macro [lsort -unique $macros] {
      read_liberty {*}$scene [file join $::env(VIEWS_MACRO_LIB_DIR) $macro.lib]
    }
    view_parasitics $corner $several
  }
}

proc view_parasitics {corner several} {
  set scene [expr {$several ? [list -corner $corner] : {}}]
  read_spef {*}$scene $::env(VIEWS_SPEF_$corner)
}
