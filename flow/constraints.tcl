# The stitched scan ports take their clocks from the chains, which the
# stage's own copy of the constraints predates, so the project's
# constraints are read again on the stitched netlist.
read_sdc $::env(FLOW_SDC)
