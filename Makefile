# ----------------------------------------------------------------------------
# Makefile
# Build of the tier placement engine
# ----------------------------------------------------------------------------

TOP       := tpe
BUILD     ?= build
THREADS   := 4
VT_LIST   := LVT RVT
FUNC_SDC  := constraints/tpe_func.sdc
SHIFT_SDC := constraints/tpe_shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export VT_LIST FUNC_SDC

.PHONY: all synth floorplan pdn place cts route gds check_floorplan FORCE
all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns only when the content of its inputs changes. Each stamp holds
# the hash of the input files and settings, and is rewritten only when that
# hash differs, so its date moves with the content alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(VT_LIST))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(SYNTH) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }

synth: $(BUILD)/synth/$(TOP).v

# ============================================================================
# Floorplan, power grid and placement
# ============================================================================

FLOW_COMMON := flow/settings.tcl $(FUNC_SDC) tools/tools.mk

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl,$(VT_LIST))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/$(TOP).v \
		$(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(TOP).def $(FLOW_COMMON) flow/pdn.tcl,$(VT_LIST))

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/floorplan/$(TOP).odb \
		$(PNR) flow/pdn.tcl > $(@D)/pdn.log 2>&1 \
		|| { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(TOP).def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(VT_LIST))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/pdn/$(TOP).odb \
		$(PNR) flow/place.tcl > $(@D)/place.log 2>&1 \
		|| { tail -20 $(@D)/place.log; exit 1; }

floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn:       $(BUILD)/pdn/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb

# ============================================================================
# Checks
# ============================================================================

check_floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(BUILD)/floorplan/$(TOP).def --placed $(BUILD)/place/$(TOP).def

# ============================================================================
# Later stages
# ============================================================================

cts route gds:
	@echo "$@: this stage has no script yet" >&2
	@exit 1
