# COMPACT DERIVATIVE CHECKS
# Each target judges the layout files of flow variant compact as they stand, and builds none.
COMPACT_CHECK_DEF    ?= $(COMPACT_RESULTS)/3_place.def
COMPACT_PADS         ?= $(COMPACT_RESULTS)/bump_pads.txt
COMPACT_POWER_CONFIG ?= $(PROJECT_DIR)/signoff/pbg_compact.toml

# FLOORPLAN CHECK
# The placed DEF is the default. The routed layout is checked with COMPACT_CHECK_DEF=.../6_final.def.
compact-floorplan-check:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --config $(FLOW_DIR)/compact/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --floorplan $(COMPACT_RESULTS)/2_floorplan.def \
	  --start-utilization 59.0 60.0 --placed-utilization-max 68 --regions --spare-reach 20 \
	  --pads $(COMPACT_PADS) --power-config $(COMPACT_POWER_CONFIG) \
	  $(COMPACT_CHECK_DEF)

# SLVT SHARE
# Over the functional cells, with the 32 spare islands of 16 cells counted apart
COMPACT_SPARE_CELLS := 512

compact-slvt: SLVT_NETLIST = $(COMPACT_RESULTS)/3_place.v
compact-slvt:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py --spares $(COMPACT_SPARE_CELLS) $(SLVT_NETLIST)

.PHONY: compact-floorplan-check compact-slvt

# BUMP PADS OF THE SIGN-OFF
# The power sources of signoff/pbg_compact.bumps.toml are the feed points that the final stage writes
# from the layout's pads. compact-bumps-commit writes the file; compact-bumps-check fails when the
# committed sources differ from the layout's.
COMPACT_BUMPS_BUILT     = $(COMPACT_RESULTS)/bumps/bumps.toml
COMPACT_BUMPS_COMMITTED = signoff/pbg_compact.bumps.toml

compact-bumps-commit: $(COMPACT_BUMPS_BUILT)
	{ printf '%s\n' '# POWER' \
	  '# Release 1.2. The feed points are the bump pads of the integration notes, three on the M9 strap under' \
	  '# each pad. Written by make compact-bumps-commit from the bumps.toml that flow/compact/final_report.tcl' \
	  '# writes from the layout.' '[power]'; cat $(COMPACT_BUMPS_BUILT); } > $(COMPACT_BUMPS_COMMITTED)

compact-bumps-check:
	@test -f $(COMPACT_BUMPS_BUILT) || { echo "compact-bumps-check: FAIL, no $(COMPACT_BUMPS_BUILT)"; exit 1; }
	@sed -n '/^sources/,$$p' $(COMPACT_BUMPS_COMMITTED) > $(COMPACT_BUMPS_BUILT).committed
	@if cmp -s $(COMPACT_BUMPS_BUILT).committed $(COMPACT_BUMPS_BUILT); then \
	  echo "compact-bumps-check: PASS, the sign-off's sources are the layout's pads"; \
	else echo "compact-bumps-check: FAIL, $(COMPACT_BUMPS_COMMITTED) differs from the layout's pads" \
	  "(make compact-bumps-commit writes it)"; exit 1; fi

.PHONY: compact-bumps-commit compact-bumps-check

# CHECKS OF THE ROUTED DERIVATIVE
# The project's own checks on the derivative's final layout, as make signoff runs them. Each step runs,
# and compact-checks fails if any of them failed.
COMPACT_FINAL = $(COMPACT_RESULTS)/6_final
COMPACT_CHAINS = $(FLOW_BUILD)/compact/scan_chains.txt
COMPACT_CHECKS = "compact-floorplan-check COMPACT_CHECK_DEF=$(COMPACT_FINAL).def" compact-bumps-check \
	compact-scan-shift compact-xcheck "compact-slvt SLVT_NETLIST=$(COMPACT_FINAL).v" compact-clock-targets \
	compact-reset-paths compact-reset-flag-proof compact-lef-check "compact-views-compare -j 4" compact-place-picture

# The shared checks on the final layout, with the derivative's files
compact-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_FINAL).v SCAN_CHAINS=$(COMPACT_CHAINS) \
	  SCAN_DIR=$(CHECKS_DIR)/compact_scan

compact-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_RTL='$(COMPACT_RTL)' \
	  XCHECK_NETLISTS='synth=$(COMPACT_SYNTH)/pbg.v final=$(COMPACT_FINAL).v' XCHECK_DIR=$(CHECKS_DIR)/compact_xcheck

compact-clock-targets:
	$(MAKE) --no-print-directory clock-targets CLOCK_DEF=$(COMPACT_FINAL).def CLOCK_SPEF=$(COMPACT_FINAL).spef \
	  CLOCK_DIR=$(CHECKS_DIR)/compact_clock

# RESET PATHS
# Sign-off's constrained check does not follow a reset port through a flop's clear arc, so this check
# does: every endpoint behind a flop that a reset port clears must be a cell or port that the
# constraints bound.
COMPACT_RESET_LOG = $(CHECKS_DIR)/compact_reset_paths.log

compact-reset-paths:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	RESET_DEF=$(COMPACT_FINAL).def RESET_SDC=$(PROJECT_DIR)/constraints/pbg_func.sdc \
	openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/reset_paths.tcl > $(COMPACT_RESET_LOG) 2>&1 \
		|| status=$$?; \
	grep -E '^(NOTE|FAIL|reset paths)' $(COMPACT_RESET_LOG) | head -20 || true; \
	[[ $$status -eq 0 ]] && grep -q '^reset paths: PASS' $(COMPACT_RESET_LOG)

.PHONY: compact-scan-shift compact-xcheck compact-clock-targets compact-reset-paths

# RESET FLAG PROOF
# The constraints end the paths from the reset ports at the clk_cfg running flag's inputs of the gates in
# front of cfg_ack and cfg_rdata, and the timer so ends the flag's clocked path from its clock pin there
# too. This proof, on the patched RTL, shows that the path carries no change to the ports: at the clk_cfg
# edge where the flag rises, cfg_ack and cfg_rdata are low. Only a proof passes; a failed or undecided
# one fails.
COMPACT_PROOF_DIR = $(COMPACT_BUILD)/reset_flag_proof

compact-reset-flag-proof: compact-source
	@rm -rf $(COMPACT_PROOF_DIR) $(COMPACT_PROOF_DIR).log && mkdir -p $(COMPACT_BUILD)
	@status=0; sby -f -d $(COMPACT_PROOF_DIR) tests/cases/reset_flag_rise.sby > $(COMPACT_PROOF_DIR).log 2>&1 \
		|| status=$$?; \
	grep -E 'summary: (engine|success|  failed)|DONE' $(COMPACT_PROOF_DIR).log | sed 's/^SBY [0-9:]* //' || true; \
	if [[ $$status -eq 0 ]] && grep -q 'DONE (PASS, rc=0)' $(COMPACT_PROOF_DIR).log; then \
		echo "reset flag proof: PASS"; \
	else \
		echo "reset flag proof: FAIL (exit $$status)"; exit 1; \
	fi

.PHONY: compact-reset-flag-proof

compact-checks:
	@failed=""; \
	for step in $(COMPACT_CHECKS); do \
		eval $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "compact checks: FAIL ($$failed )"; exit 1; fi; \
	echo "compact checks: PASS"

.PHONY: compact-checks
