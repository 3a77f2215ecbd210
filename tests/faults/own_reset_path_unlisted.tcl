set sdc_path constraints/pbg_func.sdc

# The request synchronizer drops out of the list that bounds the paths from the resets, so the clk_cfg
# running flag reaches a cell that the constraints no longer name.
set reader [open $sdc_path]
set text [read $reader]
close $reader

set listed { u_common.u_sync_request.*}
if {[string first $listed $text] < 0} {
  error "no request synchronizer in the list of $sdc_path"
}
set writer [open $sdc_path w]
puts -nonewline $writer [string map [list $listed {}] $text]
close $writer
puts "request synchronizer taken off the list"
