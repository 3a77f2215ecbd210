# CLOCKS
# The tester shifts every chain at 100 MHz.
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
create_clock -name clk_bb -period 10000 [get_ports clk_bb]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [get_clocks clk_tx]
set_clock_uncertainty -setup 50 [get_clocks clk_bb]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx clk_bb clk_cfg}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays get twice the derate.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram7_256x34 */fakeram7_64x28 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# SHIFT MODE
set_case_analysis 1 [get_ports scan_en] ;# scan shift, every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {rst_tx_n rst_bb_n rst_cfg_n}] ;# the tester holds the resets inactive while it shifts

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT CLOCKS
# Port budgets count from the mean clock arrival at the registers. Every clock is measured, and the
# clock of every scan port found, before any delay is set, since each delay sends the timer back to work.
set outside {}
foreach clock {clk_tx clk_bb clk_cfg} {
    dict set outside $clock [at_mean_arrival $clock]
}

# Each chain holds flops of one clock, so each scan port is timed on the clock of the flop at its end of
# the chain, found in the netlist. Before the chains are stitched no port reaches a flop.
proc scan_port_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
            foreach clock [get_property $pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return ""
}

set scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [scan_port_clock $port]
    if {$clock ne ""} {
        dict lappend scan_ports $clock $port
    }
}

# PORTS ON CLK_TX
# Every port has half of its clock's period outside the block.
set_output_delay {*}[dict get $outside clk_tx] -max 5000 [get_ports {lane0_data* lane1_data* lane2_data* lane3_data*}]
set_output_delay {*}[dict get $outside clk_tx] -min 0 [get_ports {lane0_data* lane1_data* lane2_data* lane3_data*}]
set_input_delay {*}[dict get $outside clk_tx] -max 5000 [get_ports {radio_state* radio_strobe}]
set_input_delay {*}[dict get $outside clk_tx] -min 0 [get_ports {radio_state* radio_strobe}]

# INGRESS
set_input_delay {*}[dict get $outside clk_bb] -max 5000 [get_ports {in_valid in_data*}]
set_input_delay {*}[dict get $outside clk_bb] -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}[dict get $outside clk_bb] -max 5000 [get_ports in_ready]
set_output_delay {*}[dict get $outside clk_bb] -min 0 [get_ports in_ready]

# The clocks stay unrelated while shifting, and every chain holds flops of one clock, so the functional
# crossings keep the bound and the missing hold check that they have in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_tx] ;# write pointer and flush into synchronizers
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_tx] ;# asynchronous clocks have no hold relation
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_bb] ;# read pointer and reset level into synchronizers
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_bb] ;# asynchronous clocks have no hold relation

# REGISTER PORT
set_input_delay {*}[dict get $outside clk_cfg] -max 5000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}[dict get $outside clk_cfg] -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}[dict get $outside clk_cfg] -max 5000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}[dict get $outside clk_cfg] -min 0 [get_ports {cfg_ack cfg_rdata*}]

set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_tx] ;# request level and the held access
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_tx] ;# asynchronous clocks have no hold relation
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_cfg] ;# acknowledge level and the held read data
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_cfg] ;# asynchronous clocks have no hold relation

# SCAN CHAINS
dict for {clock ports} $scan_ports {
    foreach port $ports {
        set way [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
        set_${way}_delay {*}[dict get $outside $clock] -max 5000 $port
        set_${way}_delay {*}[dict get $outside $clock] -min 0 $port
    }
}
