# Release 1.2, the compact derivative: release 1.1's function laid out anew in an L sized for 60%. The
# limits are release 1.0's, unchanged, and the derivative's own goals are added below.
include = ["signoff/pbg.limits.toml", "signoff/pbg.common.toml", "signoff/pbg_compact.bumps.toml"]
design = "design_compact.json"

# The workload run gives the activity for power.
[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/compact/synth/pbg.v"
def = "build/flow/results/asap7/pbg/compact/6_final.def"
gds = "build/flow/results/asap7/pbg/compact/6_final.gds"

# OWN GOALS
# The outline was fixed at the derivative's first floorplan: a box of 184.464 x 131.760 um.
[[goal]]
figure = "die_area_um2"
max = 24305.0

# HAND-OFF ABSTRACTS
# make compact-views writes them from the final layout, and make compact-views-commit copies them into
# views/compact/.
[[rebuilt]]
committed = "views/compact/pbg.lef"
built = "build/compact/views/pbg.lef"

[[rebuilt]]
committed = "views/compact/pbg_*.lib"
built = "build/compact/views/pbg_*.lib"

# FAULTS
# Each own check of the derivative's floorplan and SLVT share is seen to fail once on a bad input.
[[fault]]
name = "compact_region_dense"
build = "tclsh tests/faults/own_compact_region_dense.tcl"
command = "make compact-floorplan-check"
says = "FAIL region chain0"
needs = ["build/flow/results/asap7/pbg/compact/2_floorplan.def", "build/flow/results/asap7/pbg/compact/3_place.def"]

[[fault]]
name = "compact_chain_cell_outside"
build = "tclsh tests/faults/own_compact_chain_cell_outside.tcl"
command = "make compact-floorplan-check"
says = "FAIL cells in region chain0"
needs = ["build/flow/results/asap7/pbg/compact/2_floorplan.def", "build/flow/results/asap7/pbg/compact/3_place.def"]

[[fault]]
name = "compact_pad_missing"
build = "tclsh tests/faults/own_compact_pad_missing.tcl"
command = "make compact-floorplan-check"
says = "FAIL bump pads"
needs = ["build/flow/results/asap7/pbg/compact/2_floorplan.def", "build/flow/results/asap7/pbg/compact/3_place.def"]

[[fault]]
name = "compact_island_moved"
build = "tclsh tests/faults/own_compact_island_moved.tcl"
command = "make compact-floorplan-check"
says = "FAIL spare reach"
needs = ["build/flow/results/asap7/pbg/compact/2_floorplan.def", "build/flow/results/asap7/pbg/compact/3_place.def"]

[[fault]]
name = "compact_slvt_spares"
build = "tclsh tests/faults/own_compact_slvt_spares.tcl"
command = "make compact-slvt SLVT_NETLIST=build/flow/results/asap7/pbg/compact/6_final.v"
says = "slvt share: FAIL"
needs = ["build/flow/results/asap7/pbg/compact/6_final.v"]
