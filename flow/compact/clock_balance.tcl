source [file join [file dirname [info script]] regions.tcl]
regions_guard_placement
# The shared unit's gate stands in the loader's channel between its memories,
# whose rows are full: a pad buffer inserted at the gate was legalized 17 um
# away, after the branch had been measured, and the shared region came out
# 33 ps later than the chains (first routed layout of this variant).
set ::clock_pad_legalize 1
source [file join [file dirname [info script]] .. clock_balance.tcl]
regions_report
