include = "signoff/pbg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pbg.v"
def = "build/flow/results/asap7/pbg/base/6_final.def"
gds = "build/flow/results/asap7/pbg/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pbg_func.sdc"]
vars = { HOLD_SCAN_ENABLE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/pbg_shift.sdc"]

# MEMORIES
# The kit's views serve for layout and timing. Its models are missing or have other ports, so the
# project's own stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# HAND-OFF ABSTRACTS
# make views writes them from the final layout, and make views-commit copies them into views/.
[[rebuilt]]
committed = "views/pbg.lef"
built = "build/views/pbg.lef"

[[rebuilt]]
committed = "views/pbg_*.lib"
built = "build/views/pbg_*.lib"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray_q*", "u_ingress.flush_q"]
reason = "Gray write pointer and the write side's flush level, into clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_common.u_read_ctrl.read_gray_q*", "u_rst_tx.running_q"]
reason = "Gray read pointer and the clk_tx running flag, into clk_bb; rst_tx_n clears the flag's synchronizer at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request_q"]
reason = "register request level of the four-phase handshake, into clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_common.u_regs.acknowledge_q"]
reason = "register acknowledge level of the four-phase handshake, into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.write_q", "u_cfg.address_q*", "u_cfg.data_q*"]
reason = "the access is held while the request is high and captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_common.u_regs.read_data_q*"]
reason = "read data is held while the acknowledge is high and captured once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_bb_n", "rst_cfg_n"]
modes = ["func"]
reason = "each domain's reset asserts at once and is released through its reset synchronizer"

[[crossing]]
scheme = "static"
from = ["rst_tx_n", "rst_bb_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the tester holds the resets inactive while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are word aligned and the specification ignores address bits 1:0"

# POWER
# The feed points are the bump pads of the integration notes, three on the M9 strap under each pad,
# as flow/bumps.tcl writes them from the layout.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 22.800, 3.400],
  ["M9", 22.800, 8.400],
  ["M9", 22.800, 13.400],
  ["M9", 60.240, 3.400],
  ["M9", 60.240, 8.400],
  ["M9", 60.240, 13.400],
  ["M9", 97.680, 3.400],
  ["M9", 97.680, 8.400],
  ["M9", 97.680, 13.400],
  ["M9", 135.120, 3.400],
  ["M9", 135.120, 8.400],
  ["M9", 135.120, 13.400],
  ["M9", 172.560, 3.400],
  ["M9", 172.560, 8.400],
  ["M9", 172.560, 13.400],
  ["M9", 22.800, 38.400],
  ["M9", 22.800, 43.400],
  ["M9", 22.800, 48.400],
  ["M9", 60.240, 38.400],
  ["M9", 60.240, 43.400],
  ["M9", 60.240, 48.400],
  ["M9", 97.680, 38.400],
  ["M9", 97.680, 43.400],
  ["M9", 97.680, 48.400],
  ["M9", 135.120, 38.400],
  ["M9", 135.120, 43.400],
  ["M9", 135.120, 48.400],
  ["M9", 172.560, 38.400],
  ["M9", 172.560, 43.400],
  ["M9", 172.560, 48.400],
  ["M9", 22.800, 73.400],
  ["M9", 22.800, 78.400],
  ["M9", 22.800, 83.400],
  ["M9", 60.240, 73.400],
  ["M9", 60.240, 78.400],
  ["M9", 60.240, 83.400],
  ["M9", 97.680, 73.400],
  ["M9", 97.680, 78.400],
  ["M9", 97.680, 83.400],
  ["M9", 22.800, 108.400],
  ["M9", 22.800, 113.400],
  ["M9", 22.800, 118.400],
  ["M9", 60.240, 108.400],
  ["M9", 60.240, 113.400],
  ["M9", 60.240, 118.400],
  ["M9", 97.680, 108.400],
  ["M9", 97.680, 113.400],
  ["M9", 97.680, 118.400],
]
sources.VSS = [
  ["M9", 8.080, 20.900],
  ["M9", 8.080, 25.900],
  ["M9", 8.080, 30.900],
  ["M9", 45.520, 20.900],
  ["M9", 45.520, 25.900],
  ["M9", 45.520, 30.900],
  ["M9", 82.960, 20.900],
  ["M9", 82.960, 25.900],
  ["M9", 82.960, 30.900],
  ["M9", 120.400, 20.900],
  ["M9", 120.400, 25.900],
  ["M9", 120.400, 30.900],
  ["M9", 157.840, 20.900],
  ["M9", 157.840, 25.900],
  ["M9", 157.840, 30.900],
  ["M9", 8.080, 55.900],
  ["M9", 8.080, 60.900],
  ["M9", 8.080, 65.900],
  ["M9", 45.520, 55.900],
  ["M9", 45.520, 60.900],
  ["M9", 45.520, 65.900],
  ["M9", 82.960, 55.900],
  ["M9", 82.960, 60.900],
  ["M9", 82.960, 65.900],
  ["M9", 120.400, 55.900],
  ["M9", 120.400, 60.900],
  ["M9", 120.400, 65.900],
  ["M9", 157.840, 55.900],
  ["M9", 157.840, 60.900],
  ["M9", 157.840, 65.900],
  ["M9", 8.080, 90.900],
  ["M9", 8.080, 95.900],
  ["M9", 8.080, 100.900],
  ["M9", 45.520, 90.900],
  ["M9", 45.520, 95.900],
  ["M9", 45.520, 100.900],
  ["M9", 82.960, 90.900],
  ["M9", 82.960, 95.900],
  ["M9", 82.960, 100.900],
  ["M9", 8.080, 125.900],
  ["M9", 8.080, 130.900],
  ["M9", 8.080, 135.900],
  ["M9", 45.520, 125.900],
  ["M9", 45.520, 130.900],
  ["M9", 45.520, 135.900],
  ["M9", 82.960, 125.900],
  ["M9", 82.960, 130.900],
  ["M9", 82.960, 135.900],
]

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
