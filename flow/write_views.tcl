read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_VERILOG)
