source [file join [file dirname [info script]] .. global_place_post.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SPARE ISLANDS
# Created once the logic is placed, so that the islands take their sites
# before legalization and the placer never sees them as logic.
spare_create_islands
