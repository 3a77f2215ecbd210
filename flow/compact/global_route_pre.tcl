source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] regions.tcl]
regions_guard_placement
