# PARITY ERROR INJECTION ECO
# Release 1.1 is release 1.0's routed database with a functional change. The change to the RTL, the model
# and the testbench stands as patches in eco/parity_inject, which are applied to a copy in the build folder,
# so that the sources of release 1.0 and its database stay as they were.
ECO_DIR     := eco/parity_inject
ECO_BUILD   := build/eco/parity_inject
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch model.patch tb.patch)
ECO_BASE    := $(RTL) $(BENCH) $(wildcard tb/*.sv) $(wildcard model/*.py)

eco_design = $(shell python3 -c 'import json; value = json.load(open("$(ECO_DIR)/design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
ECO_RTL := $(call eco_design,["files"])
ECO_BENCH := $(call eco_design,["bench"]["files"])
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(ECO_DIR)/design.json"))["bench"]["plusargs"]))')

# PATCHED COPY
# The copy holds rtl/, tb/ and model/ with the patches applied, and the vectors that the patched model writes.
eco-source:
	$(call stage,$(ECO_SRC).hash,$(ECO_BASE) $(ECO_PATCHES),$(ECO_RTL) $(ECO_BENCH),\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done && \
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/cases.log)

# BENCH ON THE PATCHED COPY
eco-bench: eco-source
	@mkdir -p $(ECO_BUILD)/bench
	@failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
		words="$${run//,/ }"; \
		name=$$(tr -c 'A-Za-z0-9_\n' _ <<< "$${words%% *}"); \
		log=$(ECO_BUILD)/bench/$${name//+/}.log; \
		if $(call simulate,$(BENCH_TOP),$(ECO_RTL) $(MACRO_MODELS) $(ECO_BENCH),$(CELL_MODELS),$$words +period_ns=1.0,$$log) \
			&& grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			echo "pass $$words"; \
		else \
			echo "FAIL $$words ($$log)"; \
			failed=1; \
		fi; \
	done; \
	[[ -z "$$failed" ]]

# UNIT BENCH OF THE CHANGE
# Collisions at one edge, which the ports cannot show, driven at the register file and the beat check directly
ECO_UNIT_LOG := $(ECO_BUILD)/unit/pbg_inject_unit_tb.log

eco-unit: eco-source
	@mkdir -p $(dir $(ECO_UNIT_LOG))
	@status=0; \
	$(call simulate,pbg_inject_unit_tb,$(addprefix $(ECO_SRC)/,rtl/pbg_regs.sv rtl/pbg_ingress_read.sv tb/pbg_inject_unit_tb.sv),,,$(ECO_UNIT_LOG)) \
		|| status=$$?; \
	grep -E '^UNIT' $(ECO_UNIT_LOG) | grep -E 'FAIL|PASS' | head -20; \
	[[ $$status -eq 0 ]] && grep -q '^UNIT PASS' $(ECO_UNIT_LOG) && ! grep -q '^UNIT FAIL' $(ECO_UNIT_LOG)

# PROBE BUILD OF THE PATCHED COPY
# The twelve runs with the latency and clock-gate probe of 1.0 bound inside the patched block
eco-probe: eco-source
	$(MAKE) --no-print-directory probe RTL="$(ECO_RTL)" BENCH_RUNS="$(ECO_BENCH_RUNS)" PROBE_DIR=$(ECO_BUILD)/probe

.PHONY: eco-source eco-bench eco-unit eco-probe

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH := $(ECO_BUILD)/synth

eco-synth: eco-source
	$(call stage,$(ECO_SYNTH)/pbg.v.hash,$(ECO_RTL) $(SYNTH_INPUTS),$(ECO_SYNTH)/pbg.v,\
	mkdir -p $(ECO_SYNTH) && $(call synthesize_files,$(ECO_SYNTH),,$(ECO_RTL)))
	@cat $(ECO_SYNTH)/pbg.summary

# NETLIST PATCH
# The registers whose fan-in differs between the released and the patched netlist, the new registers, and
# the cells of their fan-in cones
ECO_PATCH := $(ECO_BUILD)/patch.tcl
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef

eco-patch: $(ECO_PATCH)
	@cat $(ECO_BUILD)/patch.txt

# The patch is a file target so that the layout below follows its date once its stage has run.
$(ECO_PATCH): eco-synth synth
	$(call stage,$(ECO_PATCH).hash,build/synth/pbg.v $(ECO_SYNTH)/pbg.v $(FLOW_RESULTS)/6_final.v $(ECO_DIR)/changed.txt scripts/eco_patch.py,$(ECO_PATCH),\
	python3 scripts/eco_patch.py --released build/synth/pbg.v --new $(ECO_SYNTH)/pbg.v --layout $(FLOW_RESULTS)/6_final.v --lef $(ECO_LEFS) \
	  --changed $(ECO_DIR)/changed.txt --out $(ECO_PATCH) --report $(ECO_BUILD)/patch.txt)

# ECO ON THE ROUTED DATABASE
# The stage starts from release 1.0's final database as make has just built it, and writes a flow variant of
# its own, whose final steps are the flow's.
ECO_VARIANT := parity_inject
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/pbg/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/pbg/$(ECO_VARIANT)
ECO_CHAINS := $(ECO_BUILD)/scan_chains.txt
ECO_LAYOUT_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/scan_chains.txt \
	$(ECO_PATCH) $(addprefix flow/,config.mk eco.tcl scan.tcl clock.tcl plan.tcl final_setup.tcl final_report.tcl \
	bumps.tcl write_views.tcl)
ECO_FINAL = $(ECO_RESULTS)/6_final
ECO_OUTPUTS = $(addprefix $(ECO_FINAL).,gds def v odb spef)

eco-layout: $(ECO_OUTPUTS)
	@grep '^ECO:' $(ECO_LOGS)/5_eco.log

$(ECO_OUTPUTS) &: $(FLOW_RESULTS)/6_final.gds $(filter-out $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/scan_chains.txt,$(ECO_LAYOUT_INPUTS))
	$(call stage,$(ECO_BUILD)/layout.hash,$(ECO_LAYOUT_INPUTS),$(ECO_OUTPUTS),\
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc && \
	ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORTS=$(abspath $(ECO_BUILD)/records) \
	ECO_CHAINS_IN=$(abspath $(FLOW_BUILD)/scan_chains.txt) ECO_CHAINS_OUT=$(abspath $(ECO_CHAINS)) \
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_eco run && \
	grep -q '^ECO: done' $(ECO_LOGS)/5_eco.log && \
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	FLOW_ODB=$(ECO_FINAL).odb FLOW_DEF=$(ECO_FINAL).def FLOW_VERILOG=$(ECO_FINAL).v \
	$(OPENROAD_EXE) -exit -no_init -threads 4 $(FLOW_DIR)/write_views.tcl > $(ECO_LOGS)/6_final_views.log 2>&1)

.PHONY: eco-synth eco-patch eco-layout

# OWN CHECKS OF THE ECO LAYOUT
# The checks of release 1.0 on the ECO's final netlist, DEF and parasitics, and on the views, which are the
# ECO's. The floorplan check reads the routed DEF in place of the placed one.
ECO_CHECKS = eco-unit eco-floorplan-check \
	"scan-shift SCAN_NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(ECO_CHAINS) SCAN_DIR=$(CHECKS_DIR)/eco_scan" \
	"xcheck XCHECK_RTL='$(ECO_RTL)' XCHECK_NETLISTS='synth=$(ECO_SYNTH)/pbg.v final=$(ECO_FINAL).v' XCHECK_DIR=$(CHECKS_DIR)/eco_xcheck" \
	"slvt SLVT_NETLIST=$(ECO_FINAL).v" \
	"clock-targets CLOCK_DEF=$(ECO_FINAL).def CLOCK_SPEF=$(ECO_FINAL).spef CLOCK_DIR=$(CHECKS_DIR)/eco_clock" \
	lef-check "views-compare -j 4" worst-paths place-picture

eco-floorplan-check: $(ECO_FINAL).def $(FLOW_RESULTS)/2_floorplan.def
	python3 scripts/check_floorplan.py --config flow/config.mk --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def $(ECO_FINAL).def

eco-checks:
	@failed=""; \
	for step in $(ECO_CHECKS); do \
		eval $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "eco checks: FAIL ($$failed )"; exit 1; fi; \
	echo "eco checks: PASS"

.PHONY: eco-floorplan-check eco-checks

# ECO PICTURE
# The ECO layout with the cells that it added and the wires of the nets that it routed again
ECO_PICTURE ?= runs/pbg_parity_inject_eco.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL).def flow/eco_picture.tcl flow/eco_picture.py flow/plan.tcl
	PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_DEF=$(ECO_FINAL).def PICTURE_DATA=$(ECO_BUILD)/picture.tsv \
	PICTURE_ADDED=$(ECO_BUILD)/records/cells_added.txt PICTURE_REROUTED=$(ECO_BUILD)/records/nets_rerouted.txt \
	openroad -no_init -no_splash -exit -threads 1 flow/eco_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
	@grep '^Picture:' $(ECO_BUILD)/picture.log
	$(or $(PYTHON_EXE),python3) flow/eco_picture.py $(ECO_BUILD)/picture.tsv $@ "PBG 1.1: parity injection ECO"

.PHONY: eco-picture

# Signal wires of the ECO's routed layout, as route-image draws 1.0's
eco-route-image: $(ECO_BUILD)/pbg_routed.png

$(ECO_BUILD)/pbg_routed.png: $(ECO_FINAL).def flow/image.tcl
	FLOW_WIRES=1 FLOW_IMAGE_WIDTH=600 FLOW_DEF=$(ECO_FINAL).def FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_HOME)/platforms/asap7/lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 flow/image.tcl > $(@:.png=.log) 2>&1

.PHONY: eco-route-image
