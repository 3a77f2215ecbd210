export PLATFORM         = asap7
export DESIGN_NAME      = pbg
export DESIGN_NICKNAME  = pbg

# INPUTS
export FLOW_SDC
export VERILOG_FILES    = $(FLOW_NETLIST)
export SDC_FILE         = $(FLOW_SDC)

# LIBRARIES
# LVT first: taps, fillers and the flow's own buffers come from the first Vt
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

MACRO_NAMES             = fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x28 fakeram7_128x64
MACRO_LEFS              = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
MACRO_LIBS              = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# FLOORPLAN
# The floorplan hook sizes the outline for 53% over the L core. The outline
# was frozen at RTL freeze from that first sizing (195.05 x 139.32 um box),
# so FLOOR_HEIGHT, a multiple of 0.54 um, now fixes it.
export FLOOR_HEIGHT      = 139.32
export FLOOR_UTILIZATION = 53
export FLOOR_ASPECT      = 1.4
export FLOOR_NOTCH_WIDTH = 0.4
export FLOOR_NOTCH_HEIGHT = 0.5
export FLOOR_MARGIN      = 1.08

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/grid_check.tcl

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/anchors.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/constraints.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/constraints.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/constraints.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_report.tcl
export SCAN_CHAIN_FILE               = $(FLOW_BUILD)/scan_chains.txt

# CLOCK TREE
# The stage's own repair would run before the regions are balanced, so it is
# skipped, and the hook after the tree repairs at both corners.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# FINAL
# The drop is analysed at the bump pads in the final report's hook, not at
# the platform's default sources.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
