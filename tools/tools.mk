# ----------------------------------------------------------------------------
# tools.mk
# Tool invocations for each build step
# ----------------------------------------------------------------------------

# Synthesis: gatesyn runs tools/synth.tcl, which takes the output folder, the
# constraints and the RTL files as words. It maps to the flavours of
# SYNTH_VT alone, because SLVT goes only where the layout names it.
SYNTH = TOP=$(TOP) THREADS=$(THREADS) VT_LIST="$(SYNTH_VT)" gatesyn tools/synth.tcl

# Layout: laypnr runs one flow/ stage script and exits.
PNR   = laypnr -threads $(THREADS) -no_splash -exit

# Simulation: Poppy compiles and runs a file list in four states.
SIM   = poppy sim

# Four-state runs of a bench: $(1) is its top and $(2) its file list, and
# plusargs may follow. A netlist runs with the cell models and no timing.
SIM_XPROP = poppy sim --threads 1 --top $(1) -f $(2)
SIM_GATES = poppy sim --threads 1 -nospecify --top $(1) -f $(2)

# Two-state build of a bench as the sign-off makes it: $(1) is its top, $(2)
# its file list and $(3) the build folder, which then holds the binary
# $(3)/bench. The model's largest generated file holds 16 MB of C++, which
# took more than ten minutes at -O1, so the model is built without
# optimization and the runtime at -O1. A run takes the sign-off's fixed
# Verilator seed, and the bench's own plusargs follow.
SIM_BINARY = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -j $(THREADS) \
             --top-module $(1) -f $(2) --Mdir $(3) -o bench
SIM_BINARY_ARGS = +verilator+seed+1

# Equivalence: eqcheck runs a job file from the real folder of the job, with
# its inputs one folder below, because it refuses paths through a link.
EQUIV = eqcheck --config

# The reference is the RTL as one flat module of word cells, without the
# scan outputs; the netlist copy keeps them as inner wires.
EQUIV_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,INVBUF SIMPLE AO OA,\
               $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_REF  = gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out -o
EQUIV_NETLIST = sed -e 's/, scan_out);/);/' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/'
EQUIV_JOB  = sed -e "s/TOP/$(TOP)/g" -e "s|LIBRARIES|$(shell echo $(EQUIV_LIBS) | sed 's/ /, /g')|" tools/equiv_job.yaml

# Hints for the proof: the inner stages that synthesis writes beside the
# netlist, copied into the job folder.
EQUIV_HINTS = stages

# Mutant proofs: the reference keeps scan_out, which both sides tie to 0, and
# the job compares from reset.
MUTANT_EQUIV_REF = gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o
MUTANT_EQUIV_JOB = sed -e "s/TOP/$(TOP)/g" -e "s|LIBRARIES|$(shell echo $(EQUIV_LIBS) | sed 's/ /, /g')|" \
                   tools/mutant_equiv_job.yaml

# Tools that the build needs on PATH
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck verilator openroad klayout

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"

# Pictures: OpenROAD draws a stage DEF without a display.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# GDS merge and layout picture: the Python that carries the klayout module.
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

# Bus plan: the layout tool reads the routed DEF and reports the slack
# through each bus that scripts/bus_plan.py found.
BUS_TIMING = laypnr -threads $(THREADS) -no_splash -exit
