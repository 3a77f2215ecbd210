source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] regions.tcl]
regions_guard_placement
regions_guard_tree
source [file join [file dirname [info script]] .. clock_trunk.tcl]
