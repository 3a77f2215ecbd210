source [file join [file dirname [info script]] .. constraints.tcl]
source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] regions.tcl]

# Port buffers and the cells that scan stitching added join the region of
# what they drive.
regions_guard_placement
