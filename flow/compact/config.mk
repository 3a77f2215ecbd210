# Release 1.2 takes 1.0's settings and replaces the hooks and figures that differ.
include $(FLOW_DIR)/config.mk

# FLOORPLAN
# The floorplan hook sized the outline for 60% over the L core, spare cells
# included, and the first floorplan froze it (184.46 x 131.76 um box).
export FLOOR_UTILIZATION = 60
export FLOOR_HEIGHT      = 131.76

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/compact/macros.tcl
export PDN_TCL           = $(FLOW_DIR)/compact/pdn.tcl
export POST_PDN_TCL      = $(FLOW_DIR)/compact/floorplan_post.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.66
# Repair buffers the shared unit's loader nets, which cross the outline to every chain, for a slew 30%
# under the limit: with the estimates' own limit, the first routed layout read 0.455 ns at SS on 114 pins
# (limit 0.32) once extracted.
export SLEW_MARGIN           = 30
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/compact/global_place_pre.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/compact/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/compact/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/compact/detail_place_pre.tcl
export SCAN_CHAIN_FILE       = $(FLOW_BUILD)/compact/scan_chains.txt

# CLOCK TREE
export PRE_CTS_TCL  = $(FLOW_DIR)/compact/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/compact/clock_balance.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/compact/global_route_pre.tcl
# The ECO stage: slew repair on the extracted wires of the routed database
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/compact/route_repair.tcl

# FINAL
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/compact/final_report.tcl
