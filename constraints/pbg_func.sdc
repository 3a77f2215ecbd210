# CLOCKS
create_clock -name clk_tx -period 1000 [get_ports clk_tx]
create_clock -name clk_bb -period 1600 [get_ports clk_bb]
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

# SCAN ENABLE
# Sign-off holds scan enable low in this mode, and so does the flow from the clock tree's repair on.
# Placement reads these constraints with scan enable free.
if {[info exists ::HOLD_SCAN_ENABLE]} {
    set_case_analysis 0 [get_ports scan_en] ;# functional mode, scan shift is off
}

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

# RESETS
# Each reset asserts at once at its reset synchronizer and is released in step with the clock there.
# Timing runs through the asynchronous clear arcs, so that every path from a reset port is seen. Beyond
# the reset synchronizers such a path may end only in a two-flop synchronizer of another domain, at
# in_ready, or at the flag's gate in front of cfg_ack and cfg_rdata, which fall at once with their reset.
set sta_preset_clear_arcs_enabled 1
set resets [get_ports {rst_tx_n rst_bb_n rst_cfg_n}]
set reset_synchronizers [get_cells {u_rst_tx.* u_rst_bb.* u_rst_cfg.* u_ingress.u_sync_tx_running.*}]
set_max_delay 1000 -ignore_clock_latency -from $resets -to $reset_synchronizers ;# asynchronous assertion, bounded like a crossing
set_false_path -hold -from $resets -to $reset_synchronizers ;# the release is retimed by the synchronizer, so no hold relation to the port
set flag_synchronizers [get_cells {u_ingress.u_sync_tx_flush.* u_cfg.u_sync_tx_running.* u_common.u_sync_request.*}]
set_max_delay 1000 -ignore_clock_latency -from $resets -to $flag_synchronizers ;# a running flag or the request level falls with its reset into another domain's synchronizer
set_false_path -hold -from $resets -to $flag_synchronizers ;# asynchronous into a synchronizer, so no hold relation
set_max_delay 1000 -ignore_clock_latency -from $resets -to [get_ports in_ready] ;# in_ready falls at once with rst_tx_n or rst_bb_n, as the specification asks
set_false_path -hold -from $resets -to [get_ports in_ready] ;# a fall without a clock edge has no hold relation

# cfg_ack and cfg_rdata fall at once with rst_cfg_n: the clk_cfg running flag gates each of them in front
# of its port buffer. The asynchronous part of such a path ends at the flag's input of that gate; from
# there the fall takes the gate, the buffer and the wire of the clocked path from acknowledge_q or
# read_data_q, which keeps its port budget. The gate inputs are found in the netlist: for each port, an
# input pin behind a flop that a reset port clears, on a cell that leads to the port and has another
# input that no such flop reaches. The timer ends paths at these pins (STA-1551), which also ends the
# clocked path from the flag's own clock pin there. That path carries no change to the ports: the flag
# rises only at the clk_cfg edge after the last one at which the synchronous reset acts, so acknowledge_q,
# read_data_q and the request level are clear when it rises and stay clear at that edge (proved on the RTL
# by make compact-reset-flag-proof).
proc reset_flag_gate_pins {resets ports} {
    set cleared {}
    foreach pin [get_fanout -from $resets -flat -endpoints_only] {
        lappend cleared [get_cells -of_objects $pin]
    }
    set behind [dict create]
    foreach pin [get_fanout -from [get_pins -of_objects [lsort -unique $cleared] -filter "direction == output"] -flat] {
        dict set behind [get_full_name $pin] 1
    }
    set gate_pins {}
    foreach port $ports {
        set cone [dict create]
        foreach pin [get_fanin -to $port -flat] {
            dict set cone [get_full_name $pin] $pin
        }
        dict for {name pin} $cone {
            if {![dict exists $behind $name] || [get_property $pin direction] ne "input"} {
                continue
            }
            foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                set other_name [get_full_name $other]
                if {[dict exists $cone $other_name] && ![dict exists $behind $other_name]} {
                    lappend gate_pins $pin
                    break
                }
            }
        }
    }
    return $gate_pins
}
set reset_gate_pins [reset_flag_gate_pins $resets [get_ports {cfg_ack cfg_rdata*}]]
set_max_delay 1000 -ignore_clock_latency -from $resets -to $reset_gate_pins ;# the flag's fall to the gates in front of cfg_ack and cfg_rdata, bounded like a crossing
set_false_path -hold -from $resets -to $reset_gate_pins ;# a fall without a clock edge has no hold relation
set reset_outputs [concat [get_ports in_ready] $reset_gate_pins]

# LANES
# The serializer times the lanes against the clk_tx pin.
set lanes [get_ports {lane0_data* lane1_data* lane2_data* lane3_data*}]
set_output_delay -clock clk_tx -max 500 $lanes
set_output_delay -clock clk_tx -min -20 $lanes

# RADIO STATE
set_input_delay {*}[dict get $outside clk_tx] -max 500 [get_ports {radio_state* radio_strobe}]
set_input_delay {*}[dict get $outside clk_tx] -min 0 [get_ports {radio_state* radio_strobe}]

# INGRESS
set_input_delay {*}[dict get $outside clk_bb] -max 720 [get_ports {in_valid in_data*}]
set_input_delay {*}[dict get $outside clk_bb] -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}[dict get $outside clk_bb] -max 720 [get_ports in_ready]
set_output_delay {*}[dict get $outside clk_bb] -min 0 [get_ports in_ready]

# The Gray pointers and the flush and reset levels between clk_bb and clk_tx end in two-flop
# synchronizers. Each path is bounded to one clk_tx period, so that pointer bits stay less than a
# period apart, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_tx] ;# write pointer and flush into synchronizers
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_tx] ;# asynchronous clocks have no hold relation
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_bb] ;# read pointer and reset level into synchronizers
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_bb] ;# asynchronous clocks have no hold relation

# REGISTER PORT
set_input_delay {*}[dict get $outside clk_cfg] -max 5000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}[dict get $outside clk_cfg] -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}[dict get $outside clk_cfg] -max 5000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}[dict get $outside clk_cfg] -min 0 [get_ports {cfg_ack cfg_rdata*}]

# The handshake levels end in two-flop synchronizers, and the access and read data are held stable
# until the other side has seen the synchronized level. Each path is bounded to one clk_tx period and
# has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_tx] ;# request level and the held access
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_tx] ;# asynchronous clocks have no hold relation
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_cfg] ;# acknowledge level and the held read data
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_cfg] ;# asynchronous clocks have no hold relation

# SCAN
# Scan enable reaches every clock gate and, once the chains are stitched, every scan flop.
set_input_delay {*}[dict get $outside clk_tx] -max 500 [get_ports scan_en]
set_input_delay {*}[dict get $outside clk_tx] -min 0 [get_ports scan_en]

# Each chain holds flops of one clock, and its ports take half of that clock's period.
dict for {clock ports} $scan_ports {
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    foreach port $ports {
        set way [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
        set_${way}_delay {*}[dict get $outside $clock] -max $half $port
        set_${way}_delay {*}[dict get $outside $clock] -min 0 $port
    }
}
