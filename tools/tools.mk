# THREADS
SYNTH_THREADS := 4
PLACE_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 4

# SYNTHESIS
# Words: output folder, threads, FIR_TAPS (empty for the RTL's default), RTL files.
SYNTH_INPUTS := tools/synth.tcl constraints/pbg_func.sdc
synthesize = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) "$(2)" $(RTL) > $(1)/synth.log 2>&1
# The same for other RTL files, such as an ECO's patched copy. Words: output folder, FIR_TAPS, RTL files.
synthesize_files = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) "$(2)" $(3) > $(1)/synth.log 2>&1
# The same with modules kept as hierarchy through synthesis, for a layout with a region per unit. The netlist is
# written flat, with each cell's name beginning with its unit. Words: output folder, FIR_TAPS, RTL files, modules.
synthesize_units = SYNTH_KEEP_UNITS="$(4)" gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) "$(2)" $(3) > $(1)/synth.log 2>&1

# PLACE AND ROUTE
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE

# SIMULATION
# Each run of the testbench is compiled and run at once, from the project's root. Words: top, sources,
# library files that give the modules the sources lack, plusargs, log.
simulate = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(2) $(3:%=-v %) $(4) > $(5) 2>&1

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so it runs in the build folder's
# real path with its inputs one folder below. The reference loses the scan outputs, as does a copy of the
# netlist, and scan enable is held low.
EQUIV_DIR := build/eq
EQUIV_HINTS = $(SYNTH_DIR)/stages
EQUIV_INPUTS = tools/eqcheck.yaml tools/strip_ports.py $(EQUIV_HINTS)/ladder.txt
EQUIV_RESULT := $(EQUIV_DIR)/eqcheck.log

define check_equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
gatesyn ref --top pbg --threads $(EQUIV_THREADS) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 && \
python3 tools/strip_ports.py scan_out < $(1) > $(EQUIV_DIR)/in/netlist.v && \
cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages && \
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml && \
cd $$(readlink -f $(EQUIV_DIR)) && \
{ eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }; } && \
tail -2 eqcheck.log
endef

eqcheck: equivalence
.PHONY: eqcheck
