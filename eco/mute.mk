# TRANSMIT MUTE ECO
# Release 1.3 is release 1.2's routed database with a per-chain transmit mute made in the metal layers. Its
# RTL, model and testbench changes stand as patches in eco/tx_mute, applied to a copy on top of the patches
# of release 1.1, so that the sources of the earlier releases stay as they were.
MUTE_DIR     := eco/tx_mute
MUTE_BUILD   := build/eco/tx_mute
MUTE_SRC     := $(MUTE_BUILD)/src
MUTE_PATCHES := $(addprefix $(MUTE_DIR)/,rtl.patch model.patch tb.patch probe.patch)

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

# PROBE BUILD OF THE PATCHED COPY
# The twelve runs of the patched bench with the patched copy's probe bound inside the block. That probe takes
# the applied enables from the model's lines, since a muted chain reads its FIFO while it sends nothing.
MUTE_PROBE_RUNS ?= $(MUTE_BENCH_RUNS)

mute-probe: mute-source
	$(MAKE) --no-print-directory probe RTL="$(MUTE_RTL)" BENCH="$(MUTE_BENCH)" PROBE=$(MUTE_SRC)/tb/pbg_probe.sv \
	  BENCH_RUNS="$(MUTE_PROBE_RUNS)" PROBE_DIR=$(MUTE_BUILD)/probe

.PHONY: mute-source mute-bench mute-probe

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
	$(FLOW_BUILD)/compact/scan_chains.txt flow/mute/eco.tcl flow/mute/net_report.tcl scripts/mute_relay_search.py \
	flow/config.mk flow/compact/config.mk \
	$(addprefix flow/,plan.tcl scan.tcl clock.tcl final_setup.tcl final_report.tcl bumps.tcl write_views.tcl) \
	$(addprefix flow/compact/,final_report.tcl bumps.tcl)
MUTE_FINAL = $(MUTE_RESULTS)/6_final
MUTE_OUTPUTS = $(addprefix $(MUTE_FINAL).,gds def v odb spef)
MUTE_NET_REPORT = $(MUTE_BUILD)/records/nets_report.txt

mute-layout: $(MUTE_OUTPUTS)
	@grep '^MUTE:' $(MUTE_LOGS)/5_mute.log
	@grep '^MUTE REPORT:' $(MUTE_LOGS)/6_mute_nets.log

$(MUTE_OUTPUTS) &: compact-final $(filter flow/%,$(MUTE_LAYOUT_INPUTS))
	$(call stage,$(MUTE_BUILD)/layout.hash,$(MUTE_LAYOUT_INPUTS),$(MUTE_OUTPUTS),\
	rm -rf $(MUTE_RESULTS) $(MUTE_LOGS) $(MUTE_BUILD)/records && mkdir -p $(MUTE_RESULTS) $(MUTE_LOGS) && \
	cp $(COMPACT_RESULTS)/6_final.odb $(MUTE_RESULTS)/mute_start.odb && \
	cp $(COMPACT_RESULTS)/6_final.sdc $(MUTE_RESULTS)/mute_start.sdc && \
	MUTE_REPORTS=$(abspath $(MUTE_BUILD)/records) MUTE_SDC=$(COMPACT_RESULTS)/6_final.sdc \
	MUTE_START_SPEF=$(COMPACT_RESULTS)/6_final.spef MUTE_RELAY_SEARCH=$(abspath scripts/mute_relay_search.py) \
	MUTE_CHAINS_IN=$(FLOW_BUILD)/compact/scan_chains.txt MUTE_CHAINS_OUT=$(abspath $(MUTE_CHAINS)) \
	$(MUTE_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/mute/eco.tcl RUN_LOG_NAME_STEM=5_mute run && \
	grep -q '^MUTE: done' $(MUTE_LOGS)/5_mute.log && \
	$(MUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	FLOW_ODB=$(MUTE_FINAL).odb FLOW_DEF=$(MUTE_FINAL).def FLOW_VERILOG=$(MUTE_FINAL).v \
	$(OPENROAD_EXE) -exit -no_init -threads 4 $(FLOW_DIR)/write_views.tcl > $(MUTE_LOGS)/6_final_views.log 2>&1 && \
	MUTE_NETS=$(abspath $(MUTE_BUILD)/records/nets_changed.txt) MUTE_NET_REPORT=$(abspath $(MUTE_NET_REPORT)) \
	$(MUTE_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/mute/net_report.tcl RUN_LOG_NAME_STEM=6_mute_nets run && \
	grep -q '^MUTE REPORT: ' $(MUTE_LOGS)/6_mute_nets.log)

.PHONY: mute-layout

# HAND-OFF VIEWS
# Release 1.3's views go to a folder of their own, with shift-mode models beside the functional ones. Its
# Liberty is committed under views/compact_mute by mute-views-commit; its LEF must equal release 1.2's.
MUTE_VIEWS_BUILD = $(PROJECT_DIR)/$(MUTE_BUILD)/views
MUTE_VIEWS_VARS = $(COMPACT_VARS) VIEWS_BUILD=$(MUTE_VIEWS_BUILD) VIEWS_COMMITTED=$(PROJECT_DIR)/views/compact_mute \
	VIEWS_FINAL=$(MUTE_FINAL) \
	'VIEWS_SHIFT_MODELS=$(addprefix $(MUTE_VIEWS_BUILD)/,pbg_shift_SS.lib pbg_shift_TT.lib pbg_shift_FF.lib)' \
	VIEWS_SIGNOFF=$(PROJECT_DIR)/build/signoff/pbg_compact_mute \
	'VIEWS_HEADER=Generated by make mute-views from the routed layout of release 1.3, and copied into views/compact_mute/ by make mute-views-commit.'

# The layout is made here, by this make, and never by the inner one: that make's variables change the stage's
# command, whose hash would then differ and run the stage again under a running sign-off.
mute-views mute-views-compare mute-worst-paths: mute-layout
	$(MAKE) --no-print-directory $(@:mute-%=%) $(MUTE_VIEWS_VARS) $(addprefix -o ,$(MUTE_OUTPUTS))

# Only the Liberty models are committed: the LEF is release 1.2's, which mute-lef-equal checks.
mute-views-commit: mute-views
	@mkdir -p views/compact_mute
	cp $(addprefix $(MUTE_VIEWS_BUILD)/,pbg_SS.lib pbg_TT.lib pbg_FF.lib pbg_shift_SS.lib pbg_shift_TT.lib pbg_shift_FF.lib) \
	  views/compact_mute/

# The abstract of the ECO layout against release 1.2's committed LEF, header line aside
mute-lef-equal: mute-views
	@grep -v '^#' $(MUTE_VIEWS_BUILD)/pbg.lef > $(MUTE_BUILD)/lef_new.txt
	@grep -v '^#' views/compact/pbg.lef > $(MUTE_BUILD)/lef_base.txt
	@if cmp -s $(MUTE_BUILD)/lef_new.txt $(MUTE_BUILD)/lef_base.txt; then \
	  echo "mute-lef-equal: PASS, the LEF of release 1.3 equals release 1.2's"; \
	else echo "mute-lef-equal: FAIL, the LEF of release 1.3 differs from views/compact/pbg.lef"; \
	  diff $(MUTE_BUILD)/lef_base.txt $(MUTE_BUILD)/lef_new.txt | head -20; exit 1; fi

.PHONY: mute-views mute-views-compare mute-worst-paths mute-views-commit mute-lef-equal

# OWN CHECK OF THE ECO
# Against release 1.2's final DEF: no cell added, removed, resized or moved; every used spare within reach
# of the cells that it joins; every flop scanned in the chain file, no chain over 400. The paths may be set
# so that a fault can hand it a changed copy.
MUTE_CHECK_START ?= $(COMPACT_RESULTS)/6_final.def
MUTE_CHECK_FINAL ?= $(MUTE_FINAL).def
MUTE_CHECK_CHAINS ?= $(MUTE_CHAINS)

mute-eco-check:
	python3 $(PROJECT_DIR)/scripts/check_mute_eco.py --start $(MUTE_CHECK_START) --final $(MUTE_CHECK_FINAL) \
	  --chains $(MUTE_CHECK_CHAINS) --reach 60 --report $(MUTE_BUILD)/eco_check.txt

.PHONY: mute-eco-check

# RELAY CHECK (finding V3)
# Each new net routed over about 60 um (63 um) on the final layout, with every way to split it by one or two free
# relays (a BUFx2, or two spare cells in inverter form) so that every part is at most 60 um, the other cells
# standing where they are. The stage takes every split that the free relays allow at once, so the check fails when
# one is left. The paths may be set so that a fault can hand it the stage's records from before its relay pass.
MUTE_RELAY_REPORT ?= $(MUTE_NET_REPORT)
MUTE_RELAY_PINS ?= $(MUTE_BUILD)/records/nets_pins.txt
MUTE_RELAY_FREE ?= $(MUTE_BUILD)/records/spares_free.txt

mute-relay-check:
	python3 $(PROJECT_DIR)/scripts/mute_relay_search.py --check --report $(MUTE_RELAY_REPORT) \
	  --pins $(MUTE_RELAY_PINS) --free $(MUTE_RELAY_FREE) --out $(MUTE_BUILD)/relay_search.txt

.PHONY: mute-relay-check

# ECO PICTURE
# The ECO layout with the spares that it used, the spares left and the wires of the nets that it routed again
MUTE_PICTURE ?= runs/pbg_compact_mute_eco.png

mute-picture: $(MUTE_PICTURE)

$(MUTE_PICTURE): $(MUTE_OUTPUTS) flow/eco_picture.tcl flow/eco_picture.py flow/plan.tcl
	awk '{ print $$3 }' $(MUTE_BUILD)/records/spares_used.txt > $(MUTE_BUILD)/picture_used.txt
	PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_DEF=$(MUTE_FINAL).def PICTURE_DATA=$(MUTE_BUILD)/picture.tsv \
	PICTURE_ADDED=$(MUTE_BUILD)/picture_used.txt PICTURE_REROUTED=$(MUTE_BUILD)/records/nets_changed.txt \
	PICTURE_SPARES='^spare[0-9]+_[0-9]+_' \
	openroad -no_init -no_splash -exit -threads 1 flow/eco_picture.tcl > $(MUTE_BUILD)/picture.log 2>&1 || \
	  { tail -20 $(MUTE_BUILD)/picture.log; exit 1; }
	@grep '^Picture:' $(MUTE_BUILD)/picture.log
	$(or $(PYTHON_EXE),python3) flow/eco_picture.py $(MUTE_BUILD)/picture.tsv $@ "PBG 1.3: mute ECO" \
	  "cells of release 1.2" "spare cells used by the ECO"

.PHONY: mute-picture

# CHECKS OF THE ECO LAYOUT
# The project's own checks on release 1.3's final layout, as make signoff runs them. The clock targets run on
# release 1.2's layout too, for the skew before and after.
MUTE_SIGNOFF_DEPS = mute-layout mute-synth mute-views mute-clock-lists
MUTE_CHECKS = mute-eco-check mute-relay-check \
	"compact-floorplan-check COMPACT_CHECK_DEF=$(MUTE_FINAL).def COMPACT_POWER_CONFIG=$(PROJECT_DIR)/signoff/pbg_compact_mute.toml" \
	"scan-shift SCAN_NETLIST=$(MUTE_FINAL).v SCAN_CHAINS=$(MUTE_CHAINS) SCAN_DIR=$(CHECKS_DIR)/mute_scan" \
	"xcheck XCHECK_RTL='$(MUTE_RTL)' XCHECK_NETLISTS='synth=$(MUTE_SYNTH)/pbg.v final=$(MUTE_FINAL).v' \
	  XCHECK_DIR=$(CHECKS_DIR)/mute_xcheck" \
	"compact-slvt SLVT_NETLIST=$(MUTE_FINAL).v" mute-clock-sinks mute-lef-equal "mute-views-compare -j 4"

# CLOCK TARGETS AND SINKS BEFORE AND AFTER
# The clock targets on release 1.2's layout and on the ECO layout, for the skew before and after, and each
# clk_tx sink's arrival and hold slack at SS and FF on both, compared sink by sink (finding T5 of the review
# of release 1.3). Both layouts must meet the targets, and no sink may be lost or fail hold.
# The sink lists are made before the sign-off run too, whose faults read them.
mute-clock-lists: mute-layout
	$(MAKE) --no-print-directory clock-targets CLOCK_DEF=$(COMPACT_RESULTS)/6_final.def \
	  CLOCK_SPEF=$(COMPACT_RESULTS)/6_final.spef CLOCK_DIR=$(CHECKS_DIR)/mute_clock_before \
	  CLOCK_SINKS_DIR=$(CHECKS_DIR)/mute_clock_before
	$(MAKE) --no-print-directory clock-targets CLOCK_DEF=$(MUTE_FINAL).def CLOCK_SPEF=$(MUTE_FINAL).spef \
	  CLOCK_DIR=$(CHECKS_DIR)/mute_clock CLOCK_SINKS_DIR=$(CHECKS_DIR)/mute_clock

mute-sink-compare:
	@failed=""; for corner in SS FF; do echo "== $$corner"; \
	  python3 scripts/compare_sinks.py $(CHECKS_DIR)/mute_clock_before/$$corner.txt \
	    $(CHECKS_DIR)/mute_clock/$$corner.txt || failed=1; done; [[ -z "$$failed" ]]

mute-clock-sinks: mute-clock-lists
	$(MAKE) --no-print-directory mute-sink-compare

.PHONY: mute-clock-lists mute-sink-compare mute-clock-sinks
