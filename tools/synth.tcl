# Words: output folder, thread count, FIR_TAPS (empty keeps the RTL's default), then the RTL files
lassign $argv out_dir threads fir_taps
file mkdir $out_dir
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# LIBRARIES
# The first library sets the units, so the memories (ns, pF) come last. LVT and RVT come first, and SLVT is
# priced up so that it lands only on paths that need it.
set cells {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cells {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
set macros {fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x28 fakeram7_128x64}
read_liberty {*}$cells
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Fractional drives are barred as in the platform. DFFHQx4 and DFFLQx4 have no scan twin, latches and
# inferred clock gates are not wanted, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_layout_estimate -figures {leak_price 0.3}

# SOURCES
set sources [lrange $argv 3 end]
set options {}
if {$fir_taps ne ""} {
    lappend options -parameter FIR_TAPS=$fir_taps
}
read_rtl -top pbg {*}$options $sources

# HIERARCHY
# A derivative that places each unit in a region of its own keeps the units as modules through synthesis, so
# that every cell's name begins with its unit's instance. The netlist is still written flat.
set keep_units {}
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set keep_units $::env(SYNTH_KEEP_UNITS)
}
if {[llength $keep_units]} {
    set_keep_hierarchy {*}$keep_units
}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the sign-off
# check against the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_tx_n rst_bb_n rst_cfg_n}
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/pbg_func.sdc
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
    error "no clock gate found in the RTL"
}
set_dont_touch $gates

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/pbg.results
report_cell_usage -flat > $out_dir/pbg.stat
report_checks -path_count 10 > $out_dir/pbg.timing
report_check_types > $out_dir/pbg.drv
report_estimate -path_count 4 > $out_dir/pbg.estimate
report_memories > $out_dir/pbg.memories
write_register_record $out_dir/pbg.registers.tsv

# SUMMARY
set total 0
set buffers 0
set macro_count 0
set area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macro_count
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        incr vt_count($vt)
    }
}
set summary [open $out_dir/pbg.summary w]
puts $summary "fir_taps [expr {$fir_taps eq "" ? "default" : $fir_taps}]"
puts $summary "cells $total"
puts $summary "cells_without_buffers [expr {$total - $buffers}]"
puts $summary "buffers_and_inverters $buffers"
puts $summary "macros $macro_count"
puts $summary [format "cell_area_um2 %.1f" $area]
foreach vt {L R SL} {
    puts $summary [format "share_%s_pct %.1f" $vt [expr {100.0 * $vt_count($vt) / max($total, 1)}]]
}
proc flop_count {registers} {
    set count 0
    foreach register $registers {
        incr count [expr {![get_property $register is_macro]}]
    }
    return $count
}
foreach clock {clk_tx clk_bb clk_cfg} {
    puts $summary "flops_$clock [flop_count [all_registers -clock $clock -cells]]"
}
puts $summary "flops [flop_count [all_registers -cells]]"

# Flops on clk_tx ahead of the regional gates
set ungated 0
foreach pin [all_registers -clock clk_tx -clock_pins] {
    if {[get_full_name [$pin net]] eq "clk_tx" && ![get_property [$pin instance] is_macro]} {
        incr ungated
    }
}
puts $summary "flops_clk_tx_ungated $ungated"
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary

if {[llength $keep_units]} {
    write_netlist -flat -paths $out_dir/pbg.v
} else {
    write_netlist $out_dir/pbg.v
}
