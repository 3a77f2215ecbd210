# Release 1.5: the function of release 1.3 with the reset, clock-stop, radio-state and register-port rules, synthesized with
# its units kept as modules and laid out anew in flow variant compact, the L of release 1.2. The limits are
# release 1.0's, unchanged, and the derivative's own goals are added below.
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
# Faults of the RTL apply to the patched copy in the build folder, which can be a link, so they are
# applied with -d. The mends of releases 1.4 and 1.5 come first, each undone where it stands.
[[fault]]
name = "ready_in_bb_reset"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_ready_in_bb_reset.patch"
fails = "bench:run/test=resets,then=bb_reset_ready_tx_pause,cases=cases"

[[fault]]
name = "request_in_cfg_reset"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_request_in_cfg_reset.patch"
fails = "bench:run/test=registers,then=reset_access_cfg_reset_request_cold_request,cases=cases"

[[fault]]
name = "pointer_at_decide"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_pointer_at_decide.patch"
fails = "bench:run/test=resets,then=bb_reset_ready_tx_pause,cases=cases"

[[fault]]
name = "strobe_queued_late"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_strobe_queued_late.patch"
fails = "bench:run/test=strobes,cases=cases"

[[fault]]
name = "ack_in_tx_reset"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_ack_in_tx_reset.patch"
fails = "bench:run/test=registers,then=reset_access_cfg_reset_request_cold_request,cases=cases"

[[fault]]
name = "ack_not_held"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_ack_not_held.patch"
fails = "bench:run/test=poweron,then=tx_reset_ack_cfg_reset_ack,cases=cases"

[[fault]]
name = "level_kept_after_ack"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_level_kept_after_ack.patch"
fails = "bench:run/test=poweron,then=tx_reset_ack_cfg_reset_ack,cases=cases"

[[fault]]
name = "resend_before_ack_low"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_resend_before_ack_low.patch"
fails = "bench:run/test=poweron,then=tx_reset_ack_cfg_reset_ack,cases=cases"

[[fault]]
name = "ack_in_cfg_reset"
build = "patch -s -p1 -d build/compact/src < tests/faults/mend_ack_in_cfg_reset.patch"
fails = "bench:run/test=poweron,then=tx_reset_ack_cfg_reset_ack,cases=cases"

# Review cases of the testbench
[[fault]]
name = "unlimited_modulator"
build = "patch -s -p1 -d build/compact/src < tests/faults/bench_unlimited_modulator.patch"
fails = "bench"

[[fault]]
name = "gating_before_fine_shift"
build = "patch -s -p1 -d build/compact/src < tests/faults/bench_gating_before_fine_shift.patch"
fails = "bench"

[[fault]]
name = "late_apply"
build = "patch -s -p1 -d build/compact/src < tests/faults/bench_late_apply.patch"
fails = "bench"

[[fault]]
name = "throttled_ready"
build = "patch -s -p1 -d build/compact/src < tests/faults/bench_throttled_ready.patch"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
name = "ready_synchronous_tx_reset"
build = "patch -s -p1 -d build/compact/src < tests/faults/bench_ready_synchronous_tx_reset.patch"
fails = "bench:run/test=resets,then=bb_reset_ready_tx_pause,cases=cases"

# Release 1.1's injection and release 1.3's mute
[[fault]]
name = "inject_ignored_chain2"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/inject_ignored_chain2.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_not_cleared"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/inject_not_cleared.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_changes_lane"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/inject_changes_lane.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_dropped_disabled"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/inject_dropped_disabled.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_taken_by_zero_pair"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/inject_taken_by_zero_pair.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_kept_by_tx_reset"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/inject_kept_by_tx_reset.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "unit_status_clear_wins"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/unit_status_clear_wins.patch"
command = "make compact-unit"
says = "UNIT FAIL a chain 0 injected error and STATUS clear at one edge"

[[fault]]
name = "unit_request_clear_wins"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/unit_request_clear_wins.patch"
command = "make compact-unit"
says = "UNIT FAIL b chain 0 ERROR_INJECT write at the edge where its request clears"

[[fault]]
name = "unit_second_check_takes_request"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/unit_second_check_takes_request.patch"
command = "make compact-unit"
says = "UNIT FAIL d chain 1 consecutive checks after a re-enable"

[[fault]]
name = "unit_held_flag_counts"
build = "patch -s -p5 -d build/compact/src < eco/parity_inject/faults/unit_held_flag_counts.patch"
command = "make compact-unit"
says = "UNIT FAIL e chain 0 injected error flag held while its clock is stopped"

[[fault]]
name = "mute_ignored_chain2"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_ignored_chain2.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_at_write"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_at_write.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_restarts_history"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_restarts_history.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_kept_by_tx_reset"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_kept_by_tx_reset.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_read_applied"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_read_applied.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "applied_reads_pending"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/applied_reads_pending.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_by_superseded_load"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_by_superseded_load.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_one_edge_late"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/mute_one_edge_late.patch"
fails = "bench:run/test=mute,cases=cases"

# The probe build sees inside the block, which the bench may not.
[[fault]]
name = "probe_chain1_gate_reset_term"
build = "patch -s -p1 -d build/compact/src < tests/faults/probe_chain1_gate_reset_term.patch"
command = "make compact-probe COMPACT_PROBE_RUNS=+test=resets,+cases=build/compact/src/tests/cases"
says = "chain 1 gate passes edge"

[[fault]]
name = "probe_chain3_gate_open"
build = "patch -s -p1 -d build/compact/src < tests/faults/probe_chain3_gate_open.patch"
command = "make compact-probe COMPACT_PROBE_RUNS=+test=enable_late,+cases=build/compact/src/tests/cases"
says = "chain 3 gate passes edge"

[[fault]]
name = "probe_lane_one_edge_late"
build = "patch -s -p5 -d build/compact/src < eco/tx_mute/faults/probe_lane_one_edge_late.patch"
command = "make compact-probe COMPACT_PROBE_RUNS=+test=mute,+cases=build/compact/src/tests/cases"
says = "reads the FIFO where the model reads none"

# Each own check of the layout is seen to fail once on a bad input. A view is changed where it stands, so
# each check reads it under its usual name.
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

[[fault]]
name = "scan_skipped_flop"
build = "tclsh tests/faults/own_scan_skipped_flop.tcl build/flow/results/asap7/pbg/compact/6_final.v build/flow/compact/scan_chains.txt"
command = "make compact-scan-shift"
says = "scan flops lie on no chain"
needs = ["build/flow/results/asap7/pbg/compact/6_final.v", "build/flow/compact/scan_chains.txt"]

[[fault]]
name = "scan_memory_enable"
build = "tclsh tests/faults/own_scan_memory_enable.tcl build/flow/results/asap7/pbg/compact/6_final.v"
command = "make compact-scan-shift"
says = "the testbench reported a failure"
needs = ["build/flow/results/asap7/pbg/compact/6_final.v", "build/flow/compact/scan_chains.txt"]

[[fault]]
name = "xcheck_open_lane_buffer"
build = "tclsh tests/faults/own_xcheck_open_lane_buffer.tcl build/flow/results/asap7/pbg/compact/6_final.v"
command = "make compact-xcheck"
says = "XCHECK unknown lane0_data"
needs = ["build/compact/synth/pbg.v", "build/flow/results/asap7/pbg/compact/6_final.v"]

[[fault]]
name = "lef_notch"
build = "tclsh tests/faults/own_lef_notch.tcl build/compact/views/pbg.lef"
command = "python3 scripts/check_lef.py --pin-order doc/pin_order.rst --section 'Release 1.2: compact derivative' build/compact/views/pbg.lef"
says = "3 checks failed"
needs = ["build/compact/views/pbg.lef"]

[[fault]]
name = "reset_gate_pin_unbounded"
build = "patch -s -p1 < tests/faults/reset_gate_pin_unbounded.patch"
command = "make compact-reset-paths"
says = "reaches port cfg_ack"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def"]

[[fault]]
name = "proof_ack_kept_in_reset"
build = "patch -s -p1 -d build/compact/src < tests/faults/proof_ack_kept_in_reset.patch"
command = "make compact-reset-flag-proof"
says = "reset flag proof: FAIL"

# Planted at a release only, since the two corners take minutes.
[[fault]]
name = "clock_enable_multicycle"
build = "tclsh tests/faults/own_clock_enable_multicycle.tcl"
command = "make compact-clock-targets"
says = "u_cg_chain0.u_icg/ENA is timed under an exception"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact/6_final.spef"]
release = true

[[fault]]
name = "reset_path_unlisted"
build = "tclsh tests/faults/own_reset_path_unlisted.tcl"
command = "make compact-reset-paths"
says = "FAIL u_rst_cfg.running_q"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def"]
