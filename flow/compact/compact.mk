# COMPACT DERIVATIVE
# Release 1.5 is the function of release 1.3, synthesized with its units kept as modules and laid out
# anew in flow variant compact, the L of release 1.2. Its targets run the flow's own rules with the
# variant's settings, so that the base flow's results and stamps stay apart.
COMPACT_BUILD  := build/compact
COMPACT_SRC    := $(COMPACT_BUILD)/src
COMPACT_SYNTH  := $(COMPACT_BUILD)/synth
COMPACT_UNITS  := pbg_chain pbg_common
COMPACT_SCRIPTS := $(wildcard flow/compact/*.tcl) flow/compact/config.mk

compact_design = $(shell python3 -c 'import json; value = json.load(open("design_compact.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
COMPACT_RTL := $(call compact_design,["files"])
COMPACT_BENCH := $(call compact_design,["bench"]["files"])
COMPACT_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design_compact.json"))["bench"]["plusargs"]))')

# PATCHED COPY
# rtl/, tb/ and model/ with the patches of releases 1.1 and 1.3 and the bench's reset cases, and the
# vectors that the patched model writes
COMPACT_PATCHES = $(ECO_PATCHES) $(wildcard $(MUTE_PATCHES)) $(wildcard tests/bench/model.patch tests/bench/tb.patch)

compact-source:
	$(call stage,$(COMPACT_SRC).hash,$(ECO_BASE) $(COMPACT_PATCHES),$(COMPACT_RTL) $(COMPACT_BENCH),\
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) && cp -r rtl tb model $(COMPACT_SRC)/ && \
	for patch in $(COMPACT_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch; done && \
	python3 $(COMPACT_SRC)/model/gen_cases.py > $(COMPACT_BUILD)/cases.log)

# BENCH, PROBE AND UNIT BENCH ON THE COPY
compact-bench: compact-source
	$(MAKE) --no-print-directory bench RTL="$(COMPACT_RTL)" BENCH="$(COMPACT_BENCH)" BENCH_RUNS="$(COMPACT_BENCH_RUNS)" \
	  BENCH_DIR=$(COMPACT_BUILD)/bench

COMPACT_PROBE_RUNS ?= $(COMPACT_BENCH_RUNS)

compact-probe: compact-source
	$(MAKE) --no-print-directory probe RTL="$(COMPACT_RTL)" BENCH="$(COMPACT_BENCH)" PROBE=$(COMPACT_SRC)/tb/pbg_probe.sv \
	  BENCH_RUNS="$(COMPACT_PROBE_RUNS)" PROBE_DIR=$(COMPACT_BUILD)/probe

# Collisions at one edge of the register file and the beat check, which the ports cannot show
compact-unit: compact-source
	$(MAKE) --no-print-directory eco-unit ECO_SRC=$(COMPACT_SRC) ECO_UNIT_LOG=$(COMPACT_BUILD)/unit/pbg_inject_unit_tb.log -o eco-source

.PHONY: compact-bench compact-probe compact-unit

compact-synth: compact-source
	$(call stage,$(COMPACT_SYNTH)/pbg.v.hash,$(COMPACT_RTL) $(SYNTH_INPUTS),$(COMPACT_SYNTH)/pbg.v,\
	mkdir -p $(COMPACT_SYNTH) && $(call synthesize_units,$(COMPACT_SYNTH),,$(COMPACT_RTL),$(COMPACT_UNITS)))
	@cat $(COMPACT_SYNTH)/pbg.summary

COMPACT_VARS = FLOW_VARIANT=compact FLOW_CONFIG=$(PROJECT_DIR)/flow/compact/config.mk \
	FLOW_STAMPS=$(PROJECT_DIR)/build/flow/compact FLOW_NETLIST=$(PROJECT_DIR)/$(COMPACT_SYNTH)/pbg.v \
	'FLOW_EXTRA_floorplan=$(addprefix $(PROJECT_DIR)/flow/compact/,config.mk floorplan.tcl macros.tcl spares.tcl pdn.tcl \
	  floorplan_post.tcl bumps.tcl regions.tcl regions_create.tcl)' \
	'FLOW_EXTRA_place=$(addprefix $(PROJECT_DIR)/flow/compact/,config.mk spares.tcl regions.tcl \
	  global_place_pre.tcl global_place_post.tcl detail_place_pre.tcl)' \
	'FLOW_EXTRA_cts=$(addprefix $(PROJECT_DIR)/flow/compact/,config.mk regions.tcl clock_trunk.tcl clock_balance.tcl)' \
	'FLOW_EXTRA_route=$(addprefix $(PROJECT_DIR)/flow/compact/,config.mk regions.tcl global_route_pre.tcl route_repair.tcl)' \
	'FLOW_EXTRA_final=$(addprefix $(PROJECT_DIR)/flow/compact/,config.mk bumps.tcl final_report.tcl)'

COMPACT_RESULTS = $(FLOW_BUILD)/results/asap7/pbg/compact

# DEFs and netlists of the stages that the checks read
COMPACT_VIEWS = $(addprefix $(COMPACT_RESULTS)/,2_floorplan.def 3_place.def 3_place.v 4_cts.def)

compact-defs: compact-final
	$(MAKE) --no-print-directory $(COMPACT_VIEWS) $(COMPACT_VARS)

# The placed layout's DEFs alone, for CI's floorplan check
compact-place-defs: compact-place
	$(MAKE) --no-print-directory $(addprefix $(COMPACT_RESULTS)/,2_floorplan.def 3_place.def 3_place.v) $(COMPACT_VARS)

# The flow's stages on the compact netlist: make compact-floorplan, compact-place, compact-final and so on
compact-floorplan compact-global_place compact-place compact-cts compact-route compact-final: compact-synth
	$(MAKE) --no-print-directory $(@:compact-%=%) $(COMPACT_VARS)

# EQUIVALENCE AND EARLY SIGN-OFF
# The derivative's placed netlist against the patched RTL, with the hints of its own synthesis, in a
# folder of its own; and the sign-off's early run on the placed DEF.
COMPACT_EQUIV_DIR = build/compact/eq

compact-equivalence: compact-place
	$(MAKE) --no-print-directory equivalence $(COMPACT_VARS) 'RTL=$(COMPACT_RTL)' SYNTH_DIR=$(COMPACT_SYNTH) \
	  EQUIV_DIR=$(COMPACT_EQUIV_DIR) PLACED_NETLIST=$(COMPACT_RESULTS)/3_place.v

compact-early: compact-place
	signoff run signoff/pbg_compact.toml -j $(SIGNOFF_CORES) --early $(COMPACT_RESULTS)/3_place.def \
	  --out build/signoff/pbg_compact_early

.PHONY: compact-equivalence compact-early

# HAND-OFF VIEWS
# The derivative's views go to a folder of their own, with shift-mode models beside the functional ones. Its
# LEF and Liberty are committed under views/compact by compact-views-commit.
COMPACT_VIEWS_BUILD = $(PROJECT_DIR)/build/compact/views
COMPACT_VIEWS_VARS = $(COMPACT_VARS) VIEWS_BUILD=$(COMPACT_VIEWS_BUILD) VIEWS_COMMITTED=$(PROJECT_DIR)/views/compact \
	VIEWS_FINAL=$(COMPACT_RESULTS)/6_final \
	'VIEWS_SHIFT_MODELS=$(addprefix $(COMPACT_VIEWS_BUILD)/,pbg_shift_SS.lib pbg_shift_TT.lib pbg_shift_FF.lib)' \
	VIEWS_SIGNOFF=$(PROJECT_DIR)/build/signoff/pbg_compact PICTURE_COMMITTED=$(PROJECT_DIR)/runs/pbg_compact_placement.png \
	'VIEWS_HEADER=Generated by make compact-views from the routed layout, and copied into views/compact/ by make compact-views-commit.'

compact-views compact-views-commit compact-views-compare compact-lef-check compact-worst-paths compact-place-picture \
		compact-place-picture-commit: compact-final
	$(MAKE) --no-print-directory $(@:compact-%=%) $(COMPACT_VIEWS_VARS) \
	  $(if $(filter compact-lef-check,$@),'LEF_CHECK_SECTION=Release 1.2: compact derivative')

.PHONY: compact-views compact-views-commit compact-views-compare compact-lef-check compact-worst-paths compact-place-picture \
	compact-place-picture-commit

# make views writes the derivative's views too, into their own folder. The variant's own call of views
# takes the variant's settings and does not come back here. make signoff builds each configuration's views
# in a make of its own, which names the configuration in SIGNOFF_CONFIG, so that no two makes write one folder.
ifeq ($(FLOW_VARIANT)$(SIGNOFF_CONFIG),base)
views: compact-views
endif
.PHONY: compact-defs compact-place-defs compact-source compact-synth compact-floorplan compact-global_place compact-place compact-cts compact-route compact-final

include flow/compact/checks.mk

# ROUTED PICTURE
# Signal wires of the routed derivative, without the supply mesh, for runs/
compact-route-image: compact-final
	FLOW_WIRES=1 FLOW_IMAGE_WIDTH=600 FLOW_DEF=$(COMPACT_RESULTS)/6_final.def FLOW_IMAGE=$(PROJECT_DIR)/runs/pbg_compact_routed.png \
	FLOW_LEFS="$(FLOW_HOME)/platforms/asap7/lef" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -threads 4 $(FLOW_DIR)/image.tcl > $(COMPACT_BUILD)/routed_image.log 2>&1

.PHONY: compact-route-image
