# PROJECT CHECKS
# Each target judges the netlist or database named by its variable, as it stands, and builds none.
CHECKS_DIR := build/checks
CHECKS_THREADS := 4
CHECKS_CELLS := $(CHECKS_DIR)/cells/cells.v
CHECKS_MACROS := $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x28 fakeram7_128x64,-v macros/$(macro).v)
CHECKS_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/asap7/pbg/base)

# Four-state simulation without timing, from the project's root
CHECKS_SIM = poppy sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps -nospecify

# CELL MODELS
# Gate-level runs take the cells' functions from the kit's Liberty, with clock gate models of our own.
$(CHECKS_CELLS): scripts/scan_shift.py
	python3 scripts/scan_shift.py models --out $(CHECKS_DIR)/cells

# SCAN SHIFT
SCAN_NETLIST ?= $(CHECKS_RESULTS)/3_place.v
SCAN_CHAINS ?= $(or $(FLOW_BUILD),build/flow)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-shift: $(CHECKS_CELLS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py run --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	  --simulate "$(CHECKS_SIM) --top pbg_scan_tb +incdir+$(SCAN_DIR) tb/pbg_scan_tb.sv $(SCAN_NETLIST) \
	  $(CHECKS_MACROS) -v $(CHECKS_CELLS)"

# FOUR-STATE RESET CHECK
# Words are name=netlist; the RTL always runs first.
XCHECK_NETLISTS ?= synth=build/synth/pbg.v place=$(CHECKS_RESULTS)/3_place.v
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

define xcheck_run
echo "xcheck: $(1)"; \
status=0; \
$(CHECKS_SIM) --top pbg_xcheck_tb tb/pbg_xcheck_tb.sv $(2) $(CHECKS_MACROS) -v $(CHECKS_CELLS) +design=$(1) \
	> $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; \
grep -E '^(XCHECK unknown|XCHECK [a-z0-9_]+:|FIGURE)' $(XCHECK_DIR)/$(1).log | sed 's/^/  /' || true; \
if [[ $$status -ne 0 ]] || ! grep -q "^XCHECK PASS $(1)$$" $(XCHECK_DIR)/$(1).log || \
		grep -qE 'XCHECK FAIL|ERROR' $(XCHECK_DIR)/$(1).log; then \
	echo "FAIL $(1): $(XCHECK_DIR)/$(1).log"; \
	failed="$$failed $(1)"; \
fi
endef

xcheck: $(CHECKS_CELLS)
	@mkdir -p $(XCHECK_DIR)
	@failed=""; \
	$(call xcheck_run,rtl,$(XCHECK_RTL)); \
	for pair in $(XCHECK_NETLISTS); do \
		name=$${pair%%=*}; \
		netlist=$${pair#*=}; \
		if [[ ! -f $$netlist ]]; then \
			echo "FAIL $$name: no netlist at $$netlist"; \
			failed="$$failed $$name"; \
			continue; \
		fi; \
		$(call xcheck_run,$$name,$$netlist); \
	done; \
	if [[ -n "$$failed" ]]; then echo "xcheck: FAIL ($$failed )"; exit 1; fi; \
	echo "xcheck: PASS"

# SLVT SHARE
SLVT_NETLIST ?= $(CHECKS_RESULTS)/3_place.v

slvt:
	python3 scripts/slvt_share.py $(SLVT_NETLIST)

# CLOCK TARGETS
# A DEF of the layout after the clock tree, and its SPEF once routed. Without a SPEF the wires are
# estimated from placement, the clock nets on the layer that the tree is routed on. Each corner
# runs in a session of its own.
CLOCK_DEF ?= $(CHECKS_RESULTS)/4_cts.def
CLOCK_SPEF ?=
CLOCK_WIRE_LAYER ?= M5
CLOCK_SDC ?= constraints/pbg_func.sdc
CLOCK_CORNERS ?= SS FF
CLOCK_DIR ?= $(CHECKS_DIR)/clock
# A folder for each corner's list of clk_tx sinks, when set (scripts/compare_sinks.py compares two)
CLOCK_SINKS_DIR ?=

clock-targets:
	@mkdir -p $(CLOCK_DIR)
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
		status=0; \
		CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CLOCK_CORNER=$$corner \
		CLOCK_SINKS=$(if $(CLOCK_SINKS_DIR),$(abspath $(CLOCK_SINKS_DIR))/$$corner.txt) \
		openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/clock_targets.tcl \
			> $(CLOCK_DIR)/$$corner.log 2>&1 || status=$$?; \
		grep -E '^(FIGURE|FAIL|NOTE|clock targets)' $(CLOCK_DIR)/$$corner.log || true; \
		if [[ $$status -ne 0 ]] || ! grep -q '^clock targets: PASS' $(CLOCK_DIR)/$$corner.log; then \
			failed="$$failed $$corner"; \
		fi; \
	done; \
	if [[ -n "$$failed" ]]; then echo "clock targets: FAIL at$$failed"; exit 1; fi

.PHONY: scan-shift xcheck slvt clock-targets
