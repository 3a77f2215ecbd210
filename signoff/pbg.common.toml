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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray_q*", "u_ingress.flush_q"]
reason = "Gray write pointer and the write side's flush level, into clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_common.u_read_ctrl.read_gray_q*", "u_rst_tx.running_q"]
reason = "Gray read pointer into clk_bb, and the clk_tx running flag into clk_bb and clk_cfg; rst_tx_n clears one of its synchronizers in clk_bb at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.level_q"]
gated_by = ["u_rst_cfg.running_q"]
reason = "register request level of the four-phase handshake, into clk_tx; withdrawn at once by rst_cfg_n"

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
to = ["u_rst_tx.*", "u_rst_bb.*", "u_rst_cfg.*", "u_ingress.u_sync_tx_running.*"]
modes = ["func"]
reason = "each domain's reset asserts at once and is released through its reset synchronizer; rst_tx_n also clears the running flag's synchronizer in clk_bb"

[[crossing]]
scheme = "reset"
from = ["u_rst_cfg.running_q"]
modes = ["func"]
reason = "the clk_cfg running flag falls with rst_cfg_n and withdraws the register request at once; it reaches clk_tx only through the request's synchronizer"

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
