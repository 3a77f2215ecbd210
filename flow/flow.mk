FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

ifndef OPENROAD_EXE
-include $(PROJECT_DIR)/tools/tools.mk
endif

FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_NETLIST ?= $(PROJECT_DIR)/build/synth/pbg.v
FLOW_SDC     ?= $(PROJECT_DIR)/constraints/pbg_func.sdc
FLOW_VARIANT ?= base
FLOW_CONFIG  ?= $(FLOW_DIR)/config.mk
FLOW_STAMPS  ?= $(FLOW_BUILD)
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/pbg/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/pbg/$(FLOW_VARIANT)

# Q flops have no scan twin, and clock gates stay as instantiated. The
# platform's own list is replaced on the command line, so it is repeated.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* ICG*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(FLOW_BUILD) \
	FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	OPENROAD_EXE=$(OPENROAD_EXE) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

floorplan_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DIR)/config.mk $(FLOW_EXTRA_floorplan) \
	$(addprefix $(FLOW_DIR)/,floorplan.tcl scan.tcl scan_swap.tcl plan.tcl pins.tcl macros.tcl pdn.tcl grid_check.tcl)
place_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_EXTRA_place) \
	$(FLOW_SDC) $(addprefix $(FLOW_DIR)/,plan.tcl scan.tcl anchors.tcl scan_stitch.tcl constraints.tcl \
	global_place_post.tcl place_report.tcl)
cts_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_EXTRA_cts) $(FLOW_SDC) \
	$(addprefix $(FLOW_DIR)/,plan.tcl clock.tcl clock_trunk.tcl clock_balance.tcl stage_report.tcl ports.tcl)
route_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_EXTRA_route) $(addprefix $(FLOW_DIR)/,plan.tcl clock.tcl stage_report.tcl route_report.tcl)
final_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_EXTRA_final) \
	$(addprefix $(FLOW_DIR)/,plan.tcl clock.tcl stage_report.tcl bumps.tcl final_setup.tcl final_report.tcl)

.PHONY: floorplan global_place place cts route final floorplan-check place-image route-image flow-tool flow-inputs

flow-tool:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set: tools/tools.mk is missing"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }

# A stage's input list is rewritten only when the content of an input
# changes, so make reruns a stage on content, not on dates. Other makes of
# make signoff may look at the same stage at once, so each writes its list
# under a name of its own and replaces the stamp in one step.
$(FLOW_STAMPS)/%.inputs: flow-inputs
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

flow-inputs:

# FLOORPLAN
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.inputs | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) NUM_CORES=4 do-1_synth
	@! grep -E 'STA-[0-9]+\].* not found' $(FLOW_LOGS)/1_synth.log || \
	  { echo "The constraints name objects that the netlist lacks"; exit 1; }
	$(FLOW_MAKE) NUM_CORES=4 do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.def

# PLACEMENT
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.inputs | flow-tool
	$(FLOW_MAKE) NUM_CORES=8 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) NUM_CORES=8 do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

global_place: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_3_place_gp.v
place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.inputs | flow-tool
	$(FLOW_MAKE) NUM_CORES=8 do-4_1_cts do-4_cts

cts: $(FLOW_RESULTS)/4_cts.def

# ROUTING
# Global routing, its repair, detailed routing and filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.inputs | flow-tool
	$(FLOW_MAKE) NUM_CORES=8 do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.def

# FINAL DEF, NETLIST, PARASITICS AND GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.inputs | flow-tool
	$(FLOW_MAKE) NUM_CORES=8 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

final: $(FLOW_RESULTS)/6_final.gds

# DEF and netlist of a stage, for the checks, sign-off's early run and
# equivalence
$(FLOW_RESULTS)/%.def $(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb | flow-tool
	FLOW_ODB=$< FLOW_DEF=$(FLOW_RESULTS)/$*.def FLOW_VERILOG=$(FLOW_RESULTS)/$*.v \
	$(OPENROAD_EXE) -exit -no_init -threads 4 $(FLOW_DIR)/write_views.tcl > $(FLOW_LOGS)/$*_views.log 2>&1

# CHECKS AND PICTURE
floorplan-check: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --config $(FLOW_DIR)/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --floorplan $(FLOW_RESULTS)/2_floorplan.def \
	  $(FLOW_RESULTS)/3_place.def

place-image: $(FLOW_BUILD)/pbg_placed.png $(FLOW_BUILD)/pbg_congestion.png
route-image: $(FLOW_BUILD)/pbg_routed.png

FLOW_IMAGE = FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_HOME)/platforms/asap7/lef" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -threads 4 $(FLOW_DIR)/image.tcl > $(@:.png=.log) 2>&1

$(FLOW_BUILD)/pbg_placed.png: $(FLOW_RESULTS)/3_place.def $(FLOW_DIR)/image.tcl
	$(FLOW_IMAGE)

# Estimated routing congestion of the placed cells
$(FLOW_BUILD)/pbg_congestion.png: $(FLOW_RESULTS)/3_place.def $(FLOW_DIR)/image.tcl
	FLOW_HEAT_MAP="Estimated Congestion (RUDY)" $(FLOW_IMAGE)

# Signal wires of the routed block, without the supply mesh
$(FLOW_BUILD)/pbg_routed.png: $(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/image.tcl
	FLOW_WIRES=1 FLOW_IMAGE_WIDTH=600 FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_HOME)/platforms/asap7/lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 $(FLOW_DIR)/image.tcl > $(@:.png=.log) 2>&1

# HAND-OFF VIEWS
# Abstract with the L outline, netlist without physical cells, a timing
# model per corner, parasitics, constraints and the GDS of the final layout
VIEWS_BUILD   ?= $(PROJECT_DIR)/build/views
VIEWS_CORNERS  = SS TT FF
VIEWS_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_FINAL   ?= $(FLOW_RESULTS)/6_final
VIEWS_COPIES   = $(addprefix $(VIEWS_BUILD)/,pbg.gds pbg.spef pbg_func.sdc pbg_shift.sdc)
VIEWS_MODELS   = $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/pbg_%.lib)
# A variant may add shift-mode models (pbg_shift_<corner>.lib), so that a top can time its scan paths.
VIEWS_SHIFT_MODELS ?=
# The committed copies of the abstract and the models
VIEWS_COMMITTED ?= $(PROJECT_DIR)/views
VIEWS_MODES    = func shift
VIEWS_PLAIN    = $(VIEWS_MODES:%=$(VIEWS_BUILD)/pbg_%_plain.sdc)

# The platform's cell libraries of one corner, in every Vt that the flow uses
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

abstract_INPUTS = $(VIEWS_FINAL).odb $(addprefix $(FLOW_DIR)/,views.tcl lef_outline.tcl plan.tcl)
model_INPUTS = $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef $(PROJECT_DIR)/constraints/pbg_func.sdc $(FLOW_DIR)/views.tcl
shift_model_INPUTS = $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef $(PROJECT_DIR)/constraints/pbg_shift.sdc $(FLOW_DIR)/views.tcl
copies_INPUTS = $(VIEWS_FINAL).gds $(VIEWS_FINAL).spef $(addprefix $(PROJECT_DIR)/constraints/,pbg_func.sdc pbg_shift.sdc)
plain_INPUTS = $(VIEWS_FINAL).def $(VIEWS_FINAL).spef $(addprefix $(PROJECT_DIR)/constraints/,pbg_func.sdc pbg_shift.sdc) \
	$(addprefix $(FLOW_DIR)/,plain_sdc.tcl view_layout.tcl) $(PROJECT_DIR)/scripts/check_plain_sdc.tcl

VIEWS_RUN = VIEWS_ODB=$(VIEWS_FINAL).odb $(OPENROAD_EXE) -exit -no_init -threads 4 $(FLOW_DIR)/views.tcl

# The writer's own comment lines give way to a header of ours. The header is
# written in the step that builds the view, so the committed copy equals it.
VIEWS_HEADER ?= Generated by make views from the routed layout, and copied into views/ by make views-commit.
views_lef_header = { echo '\# $(VIEWS_HEADER)'; grep -v '^\#' $(1); } > $(2)
views_lib_header = { echo '/* $(VIEWS_HEADER) */'; grep -v '^ */\*.*\*/ *$$' $(1); } > $(2)

.PHONY: views views-commit views-compare worst-paths place-picture place-picture-commit lef-check

views: $(VIEWS_BUILD)/pbg.lef $(VIEWS_BUILD)/pbg.v $(VIEWS_MODELS) $(VIEWS_SHIFT_MODELS) $(VIEWS_COPIES) $(VIEWS_PLAIN)

# The views follow the content of the final results, not their dates, and
# their stamps are replaced as the stages' are.
$(VIEWS_BUILD)/%.inputs: flow-inputs | $(VIEWS_FINAL).gds
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(VIEWS_BUILD)/pbg.lef $(VIEWS_BUILD)/pbg.v &: $(VIEWS_BUILD)/abstract.inputs | flow-tool
	VIEWS_VERILOG=$(VIEWS_BUILD)/pbg.v VIEWS_RAW_LEF=$(VIEWS_BUILD)/pbg_writer.lef VIEWS_LEF=$(VIEWS_BUILD)/pbg_outline.lef \
	$(VIEWS_RUN) > $(VIEWS_BUILD)/abstract.log 2>&1 || { tail -20 $(VIEWS_BUILD)/abstract.log; exit 1; }
	@grep '^Abstract:' $(VIEWS_BUILD)/abstract.log
	$(call views_lef_header,$(VIEWS_BUILD)/pbg_outline.lef,$(VIEWS_BUILD)/pbg.lef)

# The models are written without the input driver, which the model would
# count into each arc on top of the driver that the top gives.
$(VIEWS_BUILD)/pbg_model.sdc: $(VIEWS_BUILD)/model.inputs
	grep -v 'set_driving_cell' $(PROJECT_DIR)/constraints/pbg_func.sdc > $@

$(VIEWS_BUILD)/pbg_%.lib: $(VIEWS_BUILD)/model.inputs $(VIEWS_BUILD)/pbg_model.sdc | flow-tool
	VIEWS_CORNER=$* VIEWS_LIB=$(VIEWS_BUILD)/model_$*.lib VIEWS_SDC=$(VIEWS_BUILD)/pbg_model.sdc VIEWS_SPEF=$(VIEWS_FINAL).spef \
	VIEWS_LIBS="$(call views_libs,$*)" VIEWS_MACRO_LIB_DIR=$(VIEWS_LIB_DIR) \
	$(VIEWS_RUN) > $(VIEWS_BUILD)/model_$*.log 2>&1 || { tail -20 $(VIEWS_BUILD)/model_$*.log; exit 1; }
	$(call views_lib_header,$(VIEWS_BUILD)/model_$*.lib,$@)

# Shift mode: scan enable and the resets held by case analysis, at the tester's clocks. A static pattern
# rule, so that the functional models' rule never takes a shift model.
$(VIEWS_BUILD)/pbg_shift_model.sdc: $(VIEWS_BUILD)/shift_model.inputs
	grep -v 'set_driving_cell' $(PROJECT_DIR)/constraints/pbg_shift.sdc > $@

$(VIEWS_SHIFT_MODELS): $(VIEWS_BUILD)/pbg_shift_%.lib: $(VIEWS_BUILD)/shift_model.inputs $(VIEWS_BUILD)/pbg_shift_model.sdc | flow-tool
	VIEWS_CORNER=$* VIEWS_LIBRARY=pbg_shift_$* VIEWS_LIB=$(VIEWS_BUILD)/model_shift_$*.lib \
	VIEWS_SDC=$(VIEWS_BUILD)/pbg_shift_model.sdc VIEWS_SPEF=$(VIEWS_FINAL).spef \
	VIEWS_LIBS="$(call views_libs,$*)" VIEWS_MACRO_LIB_DIR=$(VIEWS_LIB_DIR) \
	$(VIEWS_RUN) > $(VIEWS_BUILD)/model_shift_$*.log 2>&1 || { tail -20 $(VIEWS_BUILD)/model_shift_$*.log; exit 1; }
	$(call views_lib_header,$(VIEWS_BUILD)/model_shift_$*.lib,$@)

$(VIEWS_COPIES) &: $(VIEWS_BUILD)/copies.inputs
	cp $(VIEWS_FINAL).gds $(VIEWS_BUILD)/pbg.gds
	cp $(VIEWS_FINAL).spef $(VIEWS_BUILD)/pbg.spef
	cp $(addprefix $(PROJECT_DIR)/constraints/,pbg_func.sdc pbg_shift.sdc) $(VIEWS_BUILD)/

# A variant whose notch edges differ reads the pin order of its own section.
LEF_CHECK_SECTION ?=
lef-check: views
	python3 $(PROJECT_DIR)/scripts/check_lef.py --pin-order $(PROJECT_DIR)/doc/pin_order.rst \
	  $(if $(LEF_CHECK_SECTION),--section '$(LEF_CHECK_SECTION)') $(VIEWS_BUILD)/pbg.lef

# COMMITTED ABSTRACTS
views-commit: $(VIEWS_BUILD)/pbg.lef $(VIEWS_MODELS) $(VIEWS_SHIFT_MODELS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# TIMING LIBRARIES
# OpenSTA passes no edge through an ICG whose SE is held at 1 while its clock
# arc keeps its when condition, which would leave the gated registers of
# shift mode untimed. The timing sessions read copies without it, as
# sign-off does.
VIEWS_SEQ = $(VIEWS_BUILD)/liberty

$(VIEWS_SEQ)/%.lib: $(VIEWS_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@

views_timing_libs = $(patsubst $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_%,$(VIEWS_SEQ)/asap7sc7p5t_SEQ_%,$(call views_libs,$(1)))

VIEWS_SESSION = VIEWS_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef VIEWS_MACRO_LIB_DIR=$(VIEWS_LIB_DIR) \
	VIEWS_DEF=$(VIEWS_FINAL).def VIEWS_ROOT=$(PROJECT_DIR)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 1

# Sign-off reads the functional mode with scan enable held low.
VIEWS_VARS_func = HOLD_SCAN_ENABLE=1
VIEWS_VARS_shift =

# PLAIN CONSTRAINTS
# Each mode's constraints as sign-off reads them, with every value, port
# delay reference and object written out. The references are picked with the
# slow and the fast corner loaded.
$(VIEWS_BUILD)/pbg_%_plain.sdc: $(VIEWS_BUILD)/plain.inputs $(VIEWS_FINAL).def $(call views_timing_libs,SS) $(call views_timing_libs,FF)
	VIEWS_CORNERS="SS FF" VIEWS_LIBS_SS="$(call views_timing_libs,SS)" VIEWS_LIBS_FF="$(call views_timing_libs,FF)" \
	VIEWS_SPEF_SS=$(VIEWS_FINAL).spef VIEWS_SPEF_FF=$(VIEWS_FINAL).spef $(VIEWS_SESSION) \
	VIEWS_SDC=$(PROJECT_DIR)/constraints/pbg_$*.sdc VIEWS_SDC_VARS="$(VIEWS_VARS_$*)" VIEWS_PLAIN=$@.new \
	$(VIEWS_OPENROAD) $(FLOW_DIR)/plain_sdc.tcl > $(VIEWS_BUILD)/plain_$*.log 2>&1 || { tail -20 $(VIEWS_BUILD)/plain_$*.log; exit 1; }
	@grep '^Plain SDC:' $(VIEWS_BUILD)/plain_$*.log
	tclsh $(PROJECT_DIR)/scripts/check_plain_sdc.tcl $@.new
	mv $@.new $@

# TIMING OF THE FINAL LAYOUT
# Sign-off's own parasitics, one corner a session, with the sign-off and the
# plain constraints of each mode
VIEWS_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/pbg
VIEWS_TIMING = $(VIEWS_BUILD)/timing
VIEWS_TIMING_CORNERS = SS FF
VIEWS_SESSIONS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS), \
	$(VIEWS_TIMING)/$(mode)_$(corner)_signoff.slack $(VIEWS_TIMING)/$(mode)_$(corner)_plain.slack))

$(VIEWS_SIGNOFF)/parasitics/%.spef:
	@echo "No sign-off parasitics at $@: run the sign-off command on this layout first (--only slack will do)"
	@exit 1

# Words: mode, corner, constraint set, its SDC
define views_timing_session
$(VIEWS_TIMING)/$(1)_$(2)_$(3).slack: $(4) $(VIEWS_FINAL).def $(VIEWS_SIGNOFF)/parasitics/$(2).spef $(call views_timing_libs,$(2)) \
		$(FLOW_DIR)/view_layout.tcl $(PROJECT_DIR)/scripts/view_timing.tcl
	@mkdir -p $$(@D)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS_$(2)="$(call views_timing_libs,$(2))" \
	VIEWS_SPEF_$(2)=$(VIEWS_SIGNOFF)/parasitics/$(2).spef $(VIEWS_SESSION) \
	VIEWS_SDC=$(4) VIEWS_SDC_VARS="$(VIEWS_VARS_$(1))" VIEWS_RESULT=$$@.new \
	$(if $(filter signoff,$(3)),VIEWS_PATHS=$(VIEWS_TIMING)/$(1)_$(2).paths) \
	$(VIEWS_OPENROAD) $(PROJECT_DIR)/scripts/view_timing.tcl > $(VIEWS_TIMING)/$(1)_$(2)_$(3).log 2>&1 || \
	  { grep -E 'FAIL|Error' $(VIEWS_TIMING)/$(1)_$(2)_$(3).log || tail -20 $(VIEWS_TIMING)/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS), \
	$(eval $(call views_timing_session,$(mode),$(corner),signoff,$(PROJECT_DIR)/constraints/pbg_$(mode).sdc)) \
	$(eval $(call views_timing_session,$(mode),$(corner),plain,$(VIEWS_BUILD)/pbg_$(mode)_plain.sdc))))

# The worst slack of either set must agree at every corner.
views-compare: $(VIEWS_SESSIONS)
	tclsh $(PROJECT_DIR)/scripts/views_compare.tcl $(VIEWS_SESSIONS) | tee $(VIEWS_BUILD)/views_compare.txt

# WORST PATHS
worst-paths: $(filter %_signoff.slack,$(VIEWS_SESSIONS))
	cat $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),$(VIEWS_TIMING)/$(mode)_$(corner).paths)) \
	  > $(VIEWS_BUILD)/worst_paths.txt
	@cat $(VIEWS_BUILD)/worst_paths.txt

# PLACEMENT PICTURE
# The final layout's cells coloured by the regional gate that clocks them,
# the lane registers, the memories by name and the clk_tx trunk as routed.
# The picture is drawn beside the views, so that make signoff leaves the
# checkout as it found it, and place-picture-commit copies it into runs/.
PICTURE_DATA = $(VIEWS_BUILD)/placement.tsv
PICTURE_IMAGE ?= $(VIEWS_BUILD)/pbg_placement.png
PICTURE_COMMITTED ?= $(PROJECT_DIR)/runs/pbg_placement.png

place-picture: $(PICTURE_IMAGE)

place-picture-commit: $(PICTURE_IMAGE)
	cp $(PICTURE_IMAGE) $(PICTURE_COMMITTED)

$(PICTURE_IMAGE): $(VIEWS_FINAL).def $(addprefix $(FLOW_DIR)/,place_picture.tcl place_picture.py plan.tcl clock.tcl)
	@mkdir -p $(VIEWS_BUILD)
	PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_DEF=$< PICTURE_DATA=$(PICTURE_DATA) \
	openroad -no_init -no_splash -exit -threads 1 $(FLOW_DIR)/place_picture.tcl > $(VIEWS_BUILD)/placement.log 2>&1 || \
	  { tail -20 $(VIEWS_BUILD)/placement.log; exit 1; }
	@grep '^Picture:' $(VIEWS_BUILD)/placement.log
	$(or $(PYTHON_EXE),python3) $(FLOW_DIR)/place_picture.py $(PICTURE_DATA) $@
