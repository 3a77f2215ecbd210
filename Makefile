SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
-include tools/checks.mk

# The hand-off views and their checks are of release 1.1, the ECO's layout.
VIEWS_FINAL = $(FLOW_BUILD)/results/asap7/pbg/parity_inject/6_final
VIEWS_SIGNOFF = $(PROJECT_DIR)/build/signoff/pbg_parity_inject
-include flow/flow.mk

# SOURCES
# design.json lists the RTL and the testbench. Words of one testbench run are joined by commas here.
design = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
RTL := $(call design,["files"])
BENCH := $(call design,["bench"]["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
MACROS := fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x28 fakeram7_128x64
MACRO_MODELS := $(MACROS:%=macros/%.v)
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EQUIV_LIBS := $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(LIBERTY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(MACROS:%=$(LIBERTY)/%.lib)

include eco/eco.mk
include flow/compact/compact.mk
include eco/mute.mk

# STAGES
# A stage runs again only when the content of its inputs or its command differs from the last run's,
# whose hash is kept beside the outputs. Arguments: stamp, inputs, outputs, command.
# make -n runs every line that calls make, such as an ECO's layout stage, so a dry run only names the stage.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

define stage
@mkdir -p $(dir $(1))
@hash=$$( { printf '%s\n' '$(subst ','"'"',$(4))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
if [[ -f $(1) && "$$(cat $(1))" == "$$hash" ]] && ls $(3) > /dev/null 2>&1; then \
	echo "$(1): inputs unchanged"; \
elif [[ -n "$(DRY_RUN)" ]]; then \
	echo "$(1): would run"; \
else \
	rm -f $(1); \
	echo "$(1): running"; \
	( $(4) ); \
	echo "$$hash" > $(1); \
fi
endef

# SYNTHESIS
# A trial FIR_TAPS is set on the top's parameter and goes to a folder of its own.
ifneq ($(FIR_TAPS),)
SYNTH_DIR ?= build/synth/taps$(FIR_TAPS)
else
SYNTH_DIR ?= build/synth
endif

synth:
	$(call stage,$(SYNTH_DIR)/pbg.v.hash,$(RTL) $(SYNTH_INPUTS),$(SYNTH_DIR)/pbg.v,mkdir -p $(SYNTH_DIR) && $(call synthesize,$(SYNTH_DIR),$(FIR_TAPS)))
	@cat $(SYNTH_DIR)/pbg.summary

# EQUIVALENCE
# The placed netlist against the RTL. The flow's include gives the folder of its results.
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

equivalence: place
	$(call stage,$(EQUIV_DIR).hash,$(PLACED_NETLIST) $(RTL) $(EQUIV_INPUTS),$(EQUIV_RESULT),$(call check_equivalence,$(PLACED_NETLIST)))

# CHECKS
# A whole sign-off run at -j 8 takes about 36 GB, so only one goes at a time.
SIGNOFF_CORES := 8

early: place
	signoff run signoff/pbg.toml -j $(SIGNOFF_CORES) --early $(PLACED_DEF)

BENCH_DIR ?= build/bench

bench:
	@mkdir -p $(BENCH_DIR)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		words="$${run//,/ }"; \
		log=$(BENCH_DIR)/$$(tr -c 'A-Za-z0-9_\n' _ <<< "$${run//+/}").log; \
		if $(call simulate,$(BENCH_TOP),$(RTL) $(MACRO_MODELS) $(BENCH),$(CELL_MODELS),$$words +period_ns=1.0,$$log) \
			&& grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			echo "pass $$words"; \
		else \
			echo "FAIL $$words ($$log)"; \
			failed=1; \
		fi; \
	done; \
	[[ -z "$$failed" ]]

# PROBE BUILD
# The bench's runs on the RTL with tb/pbg_probe.sv bound inside the design, which checks the FIFO read
# slots against the latency of the lane words and the regional gates against the enables.
PROBE_DIR ?= build/probe
PROBE := tb/pbg_probe.sv

probe:
	@mkdir -p $(PROBE_DIR)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		words="$${run//,/ }"; \
		log=$(PROBE_DIR)/$$(tr -c 'A-Za-z0-9_\n' _ <<< "$${run//+/}").log; \
		status=0; \
		$(call simulate,$(BENCH_TOP),$(RTL) $(MACRO_MODELS) $(BENCH) $(PROBE),$(CELL_MODELS),$$words +period_ns=1.0,$$log) || status=$$?; \
		if [[ $$status -eq 0 ]] && grep -q "^BENCH PASS" $$log && grep -q "^PROBE PASS" $$log && \
				! grep -qE "^(BENCH|PROBE) FAIL" $$log; then \
			echo "pass $$words"; \
		else \
			echo "FAIL $$words ($$log)"; \
			grep -E "^(ERROR.*probe|PROBE FAIL)" $$log | head -3 | sed 's/^/  /' || true; \
			failed=1; \
		fi; \
	done; \
	[[ -z "$$failed" ]]

.PHONY: probe

check: floorplan-check scan-shift xcheck slvt

# SIGN-OFF
# Release 1.5 is synthesized from the patched copy and laid out in flow variant compact, then judged by the
# sign-off command and by its own scripts. Every step runs, and the target fails if any of them failed.
# The earlier releases and their ECO stages build at the commit that the README names, not here.
#
# Each configuration runs in makes of its own, with the thread counts of a single run, so that the layout
# comes out the same. One make builds a configuration's layout targets in the order given, since several of
# them call the same flow stages again. The views are built before the sign-off run, which compares the
# committed abstracts with them, and so are the DEFs of the floorplan check, which sign-off's faults copy.
SIGNOFF_CONFIGS = pbg_compact
SIGNOFF_STEPS := build/signoff/steps

# A layout, a sign-off run and a configuration's checks at once
SIGNOFF_JOBS := 3

# LAYOUT TARGETS
SIGNOFF_LAYOUT_pbg_compact = compact-defs compact-equivalence compact-views

# OWN CHECKS
# Each configuration's steps, and the prefix that names them in the verdict
SIGNOFF_CHECKS_pbg_compact = $(COMPACT_CHECKS)
SIGNOFF_PREFIX_pbg_compact := compact:

# Inputs that several configurations read are made once, before they start.
signoff-shared: compact-source $(CHECKS_CELLS)

$(SIGNOFF_CONFIGS:%=signoff-layout-%): signoff-layout-%: signoff-shared
	$(MAKE) --no-print-directory -j 1 SIGNOFF_CONFIG=$* $(SIGNOFF_LAYOUT_$*)

# The sign-off command runs make in its own copies of the project, which must not join this make's jobs. Only
# the verdict SIGNOFF PASS passes: an open verdict exits 0 and is named here as open.
$(SIGNOFF_CONFIGS:%=signoff-run-%): signoff-run-%: signoff-layout-%
	@failed=""; status=0; \
	env -u MAKEFLAGS -u MFLAGS signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 \
		| tee $(SIGNOFF_STEPS)/$*.log || status=$$?; \
	if [[ $$status -ne 0 ]]; then failed=" signoff:$*"; \
	elif ! tail -n 1 $(SIGNOFF_STEPS)/$*.log | grep -q '^SIGNOFF PASS'; then failed=" open:signoff:$*"; fi; \
	echo "$$failed" > $(SIGNOFF_STEPS)/$*.run

# A configuration's own checks follow its sign-off run, since views-compare reads the run's parasitics.
$(SIGNOFF_CONFIGS:%=signoff-checks-%): signoff-checks-%: signoff-run-%
	@failed=""; \
	for step in $(SIGNOFF_CHECKS_$*); do \
		eval $(MAKE) --no-print-directory SIGNOFF_CONFIG=$* $$step || failed="$$failed $(SIGNOFF_PREFIX_$*)$${step%% *}"; \
	done; \
	echo "$$failed" > $(if $(DRY_RUN),/dev/null,$(SIGNOFF_STEPS)/$*.checks)

# A configuration whose layout failed, or that the failure stopped, has no verdict and is named as not judged.
signoff:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	-$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_CONFIGS:%=signoff-checks-%)
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
		for part in run checks; do \
			if [[ ! -f $(SIGNOFF_STEPS)/$$config.$$part ]]; then failed="$$failed unjudged:$$config"; break; fi; \
			failed="$$failed$$(cat $(SIGNOFF_STEPS)/$$config.$$part)"; \
		done; \
	done; \
	if [[ -n "$$failed" ]]; then echo "make signoff: FAIL ($$failed )"; exit 1; fi; \
	echo "make signoff: PASS ($(SIGNOFF_CONFIGS))"

.PHONY: signoff signoff-shared $(foreach part,layout run checks,$(SIGNOFF_CONFIGS:%=signoff-$(part)-%))

# CONTINUOUS INTEGRATION
# The base RTL keeps its own locked bench, and release 1.5 is the patched copy with the bench's reset and port cases.
ci:
	signoff run signoff/pbg.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants
	$(MAKE) compact-source
	$(MAKE) compact-reset-flag-proof
	signoff run signoff/pbg_compact.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/pbg_compact_ci
	$(MAKE) compact-unit
	$(MAKE) compact-probe
	$(MAKE) compact-place-defs
	$(MAKE) compact-equivalence
	$(MAKE) compact-early
	$(MAKE) compact-floorplan-check

help:
	@echo "Release 1.5: compact-source, compact-bench, compact-probe, compact-unit, compact-synth, compact-final,"
	@echo "  compact-equivalence, compact-early, compact-checks, compact-views, compact-views-commit, signoff, ci"
	@echo "Base RTL: bench, probe, synth; a trial synthesis: make synth FIR_TAPS=3"

.PHONY: synth equivalence early bench check signoff ci help
