# Release 1.3: release 1.2's routed database with the transmit mute made in the metal layers, with release
# 1.2's spare cells. The limits are release 1.0's, unchanged, and the ECO's own goals are added below.
include = ["signoff/pbg.limits.toml", "signoff/pbg.common.toml", "signoff/pbg_compact.bumps.toml"]
design = "eco/tx_mute/design.json"

# The workload run gives the activity for power.
[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/eco/tx_mute/synth/pbg.v"
def = "build/flow/results/asap7/pbg/compact_mute/6_final.def"
gds = "build/flow/results/asap7/pbg/compact_mute/6_final.gds"

# FROZEN
# Release 1.2's routed layout as make rebuilds it. The base layers, every placed cell, the ports, pins, pin
# order and outline stay. The netlist, the logic and the clock tree are left out, since the change adds
# function and clock sinks: spare cells take up logic and eight spare flops join leaf nets of u_cg_common.
[frozen]
start = "build/flow/results/asap7/pbg/compact/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "netlist, logic and clock_tree are left out: the ECO adds function in spare cells and clock sinks in spare flops"

# OWN GOALS
# A metal-only change: no cell added, removed, resized or moved. The bound on rerouted nets is derived in
# doc/plan.rst (Release 1.3, Routing) from the nets that the change touches.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 330

# The outline is release 1.2's.
[[goal]]
figure = "die_area_um2"
max = 24305.0

# HAND-OFF ABSTRACTS
# make mute-views writes them from the ECO layout, and make mute-views-commit copies the Liberty models into
# views/compact_mute/. The LEF is release 1.2's, which make mute-lef-equal checks.
[[rebuilt]]
committed = "views/compact_mute/pbg_*.lib"
built = "build/eco/tx_mute/views/pbg_*.lib"

# FAULTS
# Wrong versions of the patched RTL, each of which the mute run of the patched bench must catch. The patches
# apply to the patched copy in the build folder, which can be a link, so they are applied with -d.

[[fault]]
name = "mute_ignored_chain2"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_ignored_chain2.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_at_write"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_at_write.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_restarts_history"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_restarts_history.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_kept_by_tx_reset"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_kept_by_tx_reset.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_read_applied"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_read_applied.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "applied_reads_pending"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/applied_reads_pending.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_by_superseded_load"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_by_superseded_load.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "mute_one_edge_late"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/mute_one_edge_late.patch"
fails = "bench:run/test=mute,cases=cases"

[[fault]]
name = "cfg_port_without_reset"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/cfg_port_without_reset.patch"
fails = "bench:run/test=mute,cases=cases"

# Each own check of the ECO is seen to fail once on a bad input.
[[fault]]
name = "own_mute_cell_added"
build = "python3 tests/faults/own_mute_eco.py cell_added"
command = "make mute-eco-check"
says = "FAIL cells added"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact_mute/6_final.def", "build/eco/tx_mute/scan_chains.txt"]

[[fault]]
name = "own_mute_spare_beyond_reach"
build = "python3 tests/faults/own_mute_eco.py spare_far"
command = "make mute-eco-check"
says = "FAIL reach: spare21_12_sdfhx1"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact_mute/6_final.def", "build/eco/tx_mute/scan_chains.txt"]

[[fault]]
name = "own_mute_flop_unscanned"
build = "python3 tests/faults/own_mute_eco.py unscanned"
command = "make mute-eco-check"
says = "FAIL unscanned used flop"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact_mute/6_final.def", "build/eco/tx_mute/scan_chains.txt"]

[[fault]]
name = "own_mute_relay_skipped"
build = "python3 tests/faults/own_mute_eco.py no_relay"
command = "make mute-eco-check"
says = "FAIL reach: spare31_09_ao22x1"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact_mute/6_final.def", "build/eco/tx_mute/scan_chains.txt"]

[[fault]]
name = "own_mute_input_tied"
build = "python3 tests/faults/own_mute_eco.py tied_input"
command = "make mute-eco-check"
says = "FAIL tie: spare20_05_nand2x1"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact_mute/6_final.def", "build/eco/tx_mute/scan_chains.txt"]

[[fault]]
name = "own_mute_wire_moved"
build = "python3 tests/faults/own_mute_eco.py wire_moved"
command = "make mute-eco-check"
says = "FAIL wires: net clknet_1_0__f_clk_tx_free4709"
needs = ["build/flow/results/asap7/pbg/compact/6_final.def", "build/flow/results/asap7/pbg/compact_mute/6_final.def", "build/eco/tx_mute/scan_chains.txt"]

[[fault]]
name = "own_mute_relay_missed"
build = "python3 tests/faults/own_mute_eco.py relay_missed"
command = "make mute-relay-check"
says = "FAIL relay: mute_apply_tap"
needs = ["build/eco/tx_mute/records/nets_report.txt", "build/eco/tx_mute/records/nets_pins.txt", "build/eco/tx_mute/records/spares_free.txt", "build/eco/tx_mute/records/long/lengths.txt", "build/eco/tx_mute/records/long/pins.txt", "build/eco/tx_mute/records/long/free.txt"]

[[fault]]
name = "own_mute_sink_lost"
build = "python3 tests/faults/own_mute_eco.py sink_lost"
command = "make mute-sink-compare"
says = "1 sinks of the first layout are missing"
needs = ["build/checks/mute_clock_before/SS.txt", "build/checks/mute_clock_before/FF.txt", "build/checks/mute_clock/SS.txt", "build/checks/mute_clock/FF.txt"]

# The patched probe sees the lane latency, which the bench, aligned on the first nonzero word, does not.
[[fault]]
name = "probe_lane_one_edge_late"
build = "patch -s -p5 -d build/eco/tx_mute/src < eco/tx_mute/faults/probe_lane_one_edge_late.patch"
command = "make mute-probe MUTE_PROBE_RUNS=+test=mute,+cases=build/eco/tx_mute/src/tests/cases"
says = "reads the FIFO where the model reads none"
