# ----------------------------------------------------------------------------
# tools.mk
# Tool invocations for each build step
# ----------------------------------------------------------------------------

# Synthesis: gatesyn runs tools/synth.tcl, which takes the output folder, the
# constraints and the RTL files as words.
SYNTH = TOP=$(TOP) THREADS=$(THREADS) VT_LIST="$(VT_LIST)" gatesyn tools/synth.tcl

# Layout: laypnr runs one flow/ stage script and exits.
PNR   = laypnr -threads $(THREADS) -no_splash -exit

# Simulation: Poppy compiles and runs a file list in four states.
SIM   = poppy sim

# Equivalence: eqcheck runs a job file.
EQUIV = eqcheck --config

# Tools that the build needs on PATH
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck verilator openroad klayout

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"
