set sdc_path constraints/pbg_func.sdc
set enable {u_cg_chain0.u_icg/ENA}

# A two-cycle setup on one regional gate enable, with the hold moved back to the launch edge as
# a real multicycle would have it, so that only the exception itself is wrong.
set writer [open $sdc_path a]
puts $writer ""
puts $writer "set_multicycle_path 2 -setup -to \[get_pins $enable\]"
puts $writer "set_multicycle_path 1 -hold -to \[get_pins $enable\]"
close $writer
puts "multicycle added on $enable"
