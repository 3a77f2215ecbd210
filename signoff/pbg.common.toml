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
