# Proof that the clk_cfg running flag rises only with cfg_ack and cfg_rdata low (make reset-flag-proof).
# Run from the project's root after make compact-source; k-induction over the global step, with clk_cfg
# and rst_cfg_n as free inputs, so that the reset may fall and rise between clock edges.
[options]
mode prove
depth 24
multiclock on

[engines]
smtbmc yices

[script]
read -formal -sv pbg_sync.sv pbg_reset_sync.sv pbg_cfg_port.sv reset_flag_rise.sv
prep -top reset_flag_rise

[files]
build/compact/src/rtl/pbg_sync.sv
build/compact/src/rtl/pbg_reset_sync.sv
build/compact/src/rtl/pbg_cfg_port.sv
tests/cases/reset_flag_rise.sv
