# Release 1.0, the layout that make builds from the sources. Modes, memories, crossings, scan and power
# are shared with the ECO configurations.
include = ["signoff/pbg.limits.toml", "signoff/pbg.common.toml", "signoff/pbg.bumps.toml"]
design = "design.json"

# The workload run gives the activity for power.
[power]
workload = "test=workload"

[files]
synth = "build/synth/pbg.v"
def = "build/flow/results/asap7/pbg/base/6_final.def"
gds = "build/flow/results/asap7/pbg/base/6_final.gds"

# FAULTS
# The own checks run as make signoff runs them, on a view that the build step has damaged in the
# copy. A view is changed where it stands, so each check reads it under its usual name.
[[fault]]
name = "scan_skipped_flop"
build = "tclsh tests/faults/own_scan_skipped_flop.tcl"
command = "make scan-shift SCAN_NETLIST=build/flow/results/asap7/pbg/base/6_final.v"
says = "scan flops lie on no chain"
needs = ["build/flow/results/asap7/pbg/base/6_final.v"]

[[fault]]
name = "xcheck_open_lane_buffer"
build = "tclsh tests/faults/own_xcheck_open_lane_buffer.tcl"
command = "make xcheck XCHECK_NETLISTS='synth=build/synth/pbg.v final=build/flow/results/asap7/pbg/base/6_final.v'"
says = "XCHECK unknown lane0_data"
needs = ["build/synth/pbg.v", "build/flow/results/asap7/pbg/base/6_final.v"]

[[fault]]
name = "slvt_renamed_cells"
build = "tclsh tests/faults/own_slvt_renamed_cells.tcl"
command = "make slvt SLVT_NETLIST=build/flow/results/asap7/pbg/base/6_final.v"
says = "slvt share: FAIL"
needs = ["build/flow/results/asap7/pbg/base/6_final.v"]

# Planted at a release only, since the two corners take minutes.
[[fault]]
name = "clock_enable_multicycle"
build = "tclsh tests/faults/own_clock_enable_multicycle.tcl"
command = "make clock-targets CLOCK_DEF=build/flow/results/asap7/pbg/base/6_final.def CLOCK_SPEF=build/flow/results/asap7/pbg/base/6_final.spef"
says = "u_cg_chain0.u_icg/ENA is timed under an exception"
needs = ["build/flow/results/asap7/pbg/base/6_final.def", "build/flow/results/asap7/pbg/base/6_final.spef"]
release = true

# The copy lacks the databases that the DEFs and the views are written from, so -o keeps make
# from rebuilding them through the flow. FLOW_BUILD is given relative to match the names of -o.
[[fault]]
name = "floorplan_turned_macro"
build = "tclsh tests/faults/own_floorplan_turned_macro.tcl"
command = "make floorplan-check FLOW_BUILD=build/flow -o build/flow/results/asap7/pbg/base/2_floorplan.def -o build/flow/results/asap7/pbg/base/3_place.def"
says = "FAIL macro orientation"
needs = ["build/flow/results/asap7/pbg/base/2_floorplan.def", "build/flow/results/asap7/pbg/base/3_place.def"]

[[fault]]
name = "lef_notch"
build = "tclsh tests/faults/own_lef_notch.tcl"
command = "make lef-check -o views"
says = "3 checks failed"

# Review cases of the testbench
[[fault]]
patch = "tests/faults/bench_unlimited_modulator.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bench_gating_before_fine_shift.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bench_late_apply.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bench_throttled_ready.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/bench_held_access_reloaded.patch"
fails = "bench:run/test=reset_access"

[[fault]]
patch = "tests/faults/bench_ready_synchronous_tx_reset.patch"
fails = "bench:run/test=resets"

# The probe build sees inside the block, which the bench may not
[[fault]]
patch = "tests/faults/probe_stream_slot_late.patch"
command = "make probe"
says = "reads the FIFO where the model reads none"

[[fault]]
patch = "tests/faults/probe_chain3_gate_open.patch"
command = "make probe"
says = "chain 3 gate passes edge"

[[fault]]
patch = "tests/faults/probe_chain1_gate_reset_term.patch"
command = "make probe"
says = "chain 1 gate passes edge"

[[fault]]
name = "scan_memory_enable"
build = "tclsh tests/faults/own_scan_memory_enable.tcl"
command = "make scan-shift SCAN_NETLIST=build/flow/results/asap7/pbg/base/6_final.v"
says = "the testbench reported a failure"
needs = ["build/flow/results/asap7/pbg/base/6_final.v"]

[[fault]]
patch = "tests/faults/bench_access_before_reset_done.patch"
fails = "bench:run/test=resets"
