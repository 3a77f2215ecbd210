# Release 1.1: release 1.0's routed database with the parity error injection ECO. The limits are release
# 1.0's, unchanged.
include = ["signoff/pbg.limits.toml", "signoff/pbg.common.toml", "signoff/pbg.bumps.toml"]
design = "eco/parity_inject/design.json"

# The workload run gives the activity for power.
[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/eco/parity_inject/synth/pbg.v"
def = "build/flow/results/asap7/pbg/parity_inject/6_final.def"
gds = "build/flow/results/asap7/pbg/parity_inject/6_final.gds"

# FROZEN
# Ports, pins, the outline, every placed cell and the clock tree of release 1.0 stay. The ECO removes only the
# gates that its sweep left without loads, and adds eight flops to the shared region's leaf nets.
[frozen]
start = "build/flow/results/asap7/pbg/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the removed gates drove only the replaced fan-in cones, and the added flops are the ECO's new registers"
except = [
  # the new registers, on leaf nets of u_cg_common
  "u_common.u_regs.inject_q*", "u_common.u_regs.chain_clocked_q*",
  # the gates that the sweep removed, as make eco-layout lists them in
  # build/eco/parity_inject/records/cells_removed.txt
  "_44094_", "_44108_", "_44109_", "_44110_", "_44116_", "_44139_", "_44144_", "_44481_", "_44482_", "_44483_",
  "_44484_", "_44491_", "_44502_", "_44505_", "_44506_", "_44528_", "_44535_", "_44536_", "_44883_", "_44884_",
  "_44894_", "_44897_", "_44898_", "_44900_", "_44901_", "_44905_", "_44911_", "_44913_", "_44914_", "_44915_",
  "_44916_", "_44917_", "_44921_", "_44923_", "_44931_", "_44936_", "_45019_", "_45021_", "_45022_", "_45023_",
  "_45024_", "_45025_", "_45026_", "_45027_", "_45028_", "_45029_", "_45031_", "_45033_", "_45034_", "_45035_",
  "_45036_", "_45037_", "_45038_", "_45039_", "_45040_", "_45042_", "_45044_", "_45045_", "_45046_", "_45047_",
  "_45048_", "_45518_", "_45519_", "_45520_", "_45521_", "_45522_", "_45523_", "_45524_", "_45525_", "_73374_",
  "_73376_", "_73377_", "_73380_", "_73382_", "_73383_", "_73387_", "_73388_", "_73390_", "_73392_", "_73393_",
  "_73394_", "_73396_", "_73403_", "_73404_", "_73406_", "_73407_", "_73408_", "_73409_", "_73414_", "_73415_",
  "_73416_", "_73417_", "_73418_", "_73419_", "_73420_", "_73423_", "_73424_", "_73425_", "_73426_", "_73427_",
  "_73428_", "_73429_", "_73430_", "_73431_", "_73432_", "_73433_", "_73434_", "_73435_", "_73436_", "_73437_",
  "_73438_", "_73439_", "_73440_", "_73441_", "_73442_", "_73443_", "_73444_", "_73445_", "_73446_", "_73448_",
  "_73449_", "_73451_", "_73453_", "_73457_", "_73458_", "_73459_", "_73460_", "_73461_", "_73462_", "_73464_",
  "_73465_", "_73469_", "_73470_", "_73472_", "_73474_", "_73475_", "_73476_", "_73477_", "_73480_", "_73481_",
  "_73482_", "_73483_", "_73484_", "_73485_", "_73487_", "_73488_", "_73489_", "_73490_", "_73492_", "_73493_",
  "_73497_", "_73498_", "_73500_", "_73502_", "_73503_", "_73504_", "_73507_", "_73508_", "_73509_", "_73510_",
  "_73515_", "_73517_", "_73520_", "_73521_", "_73522_", "_73524_", "_73525_", "_73526_", "_73527_", "_73529_",
  "_73530_", "_73531_", "_73532_", "_73534_", "_73535_", "_73536_", "_73537_", "_73538_", "_73539_", "_73540_",
  "_73541_", "_73542_", "_73543_", "_73544_", "_73545_", "_73546_", "rebuffer763", "rebuffer775", "rebuffer781",
  "rebuffer783", "rebuffer791", "rebuffer798", "rebuffer808", "rebuffer810", "rebuffer854", "rebuffer855",
  "rebuffer857", "rebuffer885", "rebuffer921", "rebuffer922", "rebuffer1855", "rebuffer1862", "rebuffer1863",
  "rebuffer2505", "rebuffer2506", "rebuffer2822", "rebuffer4685", "rebuffer4689", "rebuffer4695", "rebuffer4703",
  "rebuffer4768", "rebuffer4769", "rebuffer4780", "rebuffer4781", "remap4821", "remap4822", "remap4823",
  "remap4829", "rebuffer4907", "rebuffer4908",
]

# ECO SIZE
# Bounds from the size of the patch, derived in the ECO's run record: 248 patch cells (8 registers and 240
# copied gates), 741 cells in the layout's fan-in cones of the 12 changed pins, and 907 nets whose pins change.
[[goal]]
figure = "cells_added"
max = 372

[[goal]]
figure = "cells_removed"
max = 741

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1360

# HAND-OFF ABSTRACTS
# make views writes them from the final layout, and make views-commit copies them into views/.
[[rebuilt]]
committed = "views/pbg.lef"
built = "build/views/pbg.lef"

[[rebuilt]]
committed = "views/pbg_*.lib"
built = "build/views/pbg_*.lib"


# FAULTS
# Wrong versions of the patched RTL, each of which the injection run must catch. The patches apply to the
# patched copy in the build folder, which can be a link, so they are applied with -d.
[[fault]]
name = "inject_ignored_chain2"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/inject_ignored_chain2.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_not_cleared"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/inject_not_cleared.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_changes_lane"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/inject_changes_lane.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_dropped_disabled"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/inject_dropped_disabled.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_taken_by_zero_pair"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/inject_taken_by_zero_pair.patch"
fails = "bench:run/test=parity_inject,cases=cases"

[[fault]]
name = "inject_kept_by_tx_reset"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/inject_kept_by_tx_reset.patch"
fails = "bench:run/test=parity_inject,cases=cases"

# The unit bench drives the register file and the beat check at the edges where an access meets a check, which
# the ports cannot show.
[[fault]]
name = "unit_status_clear_wins"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/unit_status_clear_wins.patch"
command = "make eco-unit"
says = "UNIT FAIL a chain 0 injected error and STATUS clear at one edge"

[[fault]]
name = "unit_request_clear_wins"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/unit_request_clear_wins.patch"
command = "make eco-unit"
says = "UNIT FAIL b chain 0 ERROR_INJECT write at the edge where its request clears"

[[fault]]
name = "unit_second_check_takes_request"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/unit_second_check_takes_request.patch"
command = "make eco-unit"
says = "UNIT FAIL d chain 1 consecutive checks after a re-enable"

[[fault]]
name = "unit_held_flag_counts"
build = "patch -s -p5 -d build/eco/parity_inject/src < eco/parity_inject/faults/unit_held_flag_counts.patch"
command = "make eco-unit"
says = "UNIT FAIL e chain 0 injected error flag held while its clock is stopped"
