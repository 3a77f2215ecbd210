# TRANSMIT MUTE ECO
# Release 1.3 is release 1.2's routed database with a per-chain transmit mute made in the metal layers. Its
# RTL, model and testbench changes stand as patches in eco/tx_mute, applied to a copy on top of the patches
# of release 1.1, so that the sources of the earlier releases stay as they were.
MUTE_DIR     := eco/tx_mute
MUTE_BUILD   := build/eco/tx_mute
MUTE_SRC     := $(MUTE_BUILD)/src
MUTE_PATCHES := $(addprefix $(MUTE_DIR)/,rtl.patch model.patch tb.patch)

mute_design = $(shell python3 -c 'import json; value = json.load(open("$(MUTE_DIR)/design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
MUTE_RTL := $(call mute_design,["files"])
MUTE_BENCH := $(call mute_design,["bench"]["files"])
MUTE_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(MUTE_DIR)/design.json"))["bench"]["plusargs"]))')

# PATCHED COPY
mute-source:
	$(call stage,$(MUTE_SRC).hash,$(ECO_BASE) $(ECO_PATCHES) $(wildcard $(MUTE_PATCHES)),$(MUTE_RTL) $(MUTE_BENCH),\
	rm -rf $(MUTE_SRC) && mkdir -p $(MUTE_SRC) && cp -r rtl tb model $(MUTE_SRC)/ && \
	for patch in $(ECO_PATCHES) $(wildcard $(MUTE_PATCHES)); do patch -p1 -s --no-backup-if-mismatch -d $(MUTE_SRC) < $$patch; done && \
	python3 $(MUTE_SRC)/model/gen_cases.py > $(MUTE_BUILD)/cases.log)

# BENCH ON THE PATCHED COPY
mute-bench: mute-source
	@mkdir -p $(MUTE_BUILD)/bench
	@failed=""; \
	for run in $(MUTE_BENCH_RUNS); do \
		words="$${run//,/ }"; \
		name=$$(tr -c 'A-Za-z0-9_\n' _ <<< "$${words%% *}"); \
		log=$(MUTE_BUILD)/bench/$${name//+/}.log; \
		if $(call simulate,$(BENCH_TOP),$(MUTE_RTL) $(MACRO_MODELS) $(MUTE_BENCH),$(CELL_MODELS),$$words +period_ns=1.0,$$log) \
			&& grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			echo "pass $$words"; \
		else \
			echo "FAIL $$words ($$log)"; \
			failed=1; \
		fi; \
	done; \
	[[ -z "$$failed" ]]

.PHONY: mute-source mute-bench

# SYNTHESIS OF THE PATCHED RTL
# The equivalence reference of the ECO layout, synthesized with the units kept as modules as release 1.2 was.
MUTE_SYNTH := $(MUTE_BUILD)/synth

mute-synth: mute-source
	$(call stage,$(MUTE_SYNTH)/pbg.v.hash,$(MUTE_RTL) $(SYNTH_INPUTS),$(MUTE_SYNTH)/pbg.v,\
	mkdir -p $(MUTE_SYNTH) && $(call synthesize_units,$(MUTE_SYNTH),,$(MUTE_RTL),$(COMPACT_UNITS)))
	@cat $(MUTE_SYNTH)/pbg.summary

.PHONY: mute-synth

# ECO ON THE ROUTED DATABASE OF RELEASE 1.2
# The stage starts from the derivative's final database as make has just built it and writes a flow variant
# of its own, whose final steps are the flow's with the derivative's settings. Only spare cells are joined,
# and only the nets whose pins change are routed again.
MUTE_VARIANT := compact_mute
MUTE_RESULTS = $(FLOW_BUILD)/results/asap7/pbg/$(MUTE_VARIANT)
MUTE_LOGS = $(FLOW_BUILD)/logs/asap7/pbg/$(MUTE_VARIANT)
MUTE_CHAINS := $(MUTE_BUILD)/scan_chains.txt
MUTE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(PROJECT_DIR)/flow/compact/config.mk FLOW_VARIANT=$(MUTE_VARIANT) NUM_CORES=8
MUTE_LAYOUT_INPUTS = $(addprefix $(COMPACT_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) \
	$(FLOW_BUILD)/compact/scan_chains.txt flow/mute/eco.tcl flow/config.mk flow/compact/config.mk \
	$(addprefix flow/,plan.tcl scan.tcl clock.tcl final_setup.tcl final_report.tcl bumps.tcl write_views.tcl) \
	$(addprefix flow/compact/,final_report.tcl bumps.tcl)
MUTE_FINAL = $(MUTE_RESULTS)/6_final
MUTE_OUTPUTS = $(addprefix $(MUTE_FINAL).,gds def v odb spef)

mute-layout: $(MUTE_OUTPUTS)
	@grep '^MUTE:' $(MUTE_LOGS)/5_mute.log

$(MUTE_OUTPUTS) &: compact-final $(filter flow/%,$(MUTE_LAYOUT_INPUTS))
	$(call stage,$(MUTE_BUILD)/layout.hash,$(MUTE_LAYOUT_INPUTS),$(MUTE_OUTPUTS),\
	rm -rf $(MUTE_RESULTS) $(MUTE_LOGS) $(MUTE_BUILD)/records && mkdir -p $(MUTE_RESULTS) $(MUTE_LOGS) && \
	cp $(COMPACT_RESULTS)/6_final.odb $(MUTE_RESULTS)/mute_start.odb && \
	cp $(COMPACT_RESULTS)/6_final.sdc $(MUTE_RESULTS)/mute_start.sdc && \
	MUTE_REPORTS=$(abspath $(MUTE_BUILD)/records) MUTE_SDC=$(COMPACT_RESULTS)/6_final.sdc \
	MUTE_START_SPEF=$(COMPACT_RESULTS)/6_final.spef \
	MUTE_CHAINS_IN=$(FLOW_BUILD)/compact/scan_chains.txt MUTE_CHAINS_OUT=$(abspath $(MUTE_CHAINS)) \
	$(MUTE_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/mute/eco.tcl RUN_LOG_NAME_STEM=5_mute run && \
	grep -q '^MUTE: done' $(MUTE_LOGS)/5_mute.log && \
	$(MUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	FLOW_ODB=$(MUTE_FINAL).odb FLOW_DEF=$(MUTE_FINAL).def FLOW_VERILOG=$(MUTE_FINAL).v \
	$(OPENROAD_EXE) -exit -no_init -threads 4 $(FLOW_DIR)/write_views.tcl > $(MUTE_LOGS)/6_final_views.log 2>&1)

.PHONY: mute-layout
