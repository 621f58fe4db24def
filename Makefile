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
MACROS    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CORNERS   := SS FF

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export VT_LIST FUNC_SDC

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS      := $(subst VT,,$(VT_LIST))
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: all synth synth-ways floorplan pdn place cts route gds handoff lef liberty netlist spef sdc \
	checks check_floorplan check_utilization check_vt check_clock ci-flow FORCE
all: gds handoff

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

# Trial synthesis at other shadow-way counts, each from its own copy of the
# RTL with tpe_pkg::SHD_WAYS changed.
WAY_COUNTS := 12 16

$(BUILD)/ways%/synth/$(TOP).v: $(SYNTH_INPUTS)
	rm -rf $(BUILD)/ways$*/rtl
	mkdir -p $(BUILD)/ways$*/rtl $(@D)
	cp $(RTL_FILES) $(BUILD)/ways$*/rtl/
	sed -i -E 's/(localparam int SHD_WAYS +=) *[0-9]+;/\1 $*;/' $(BUILD)/ways$*/rtl/tpe_pkg.sv
	grep -Eq 'SHD_WAYS += $*;' $(BUILD)/ways$*/rtl/tpe_pkg.sv
	$(SYNTH) $(@D) $(FUNC_SDC) $(addprefix $(BUILD)/ways$*/rtl/,$(notdir $(RTL_FILES))) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

synth-ways: $(foreach ways,$(WAY_COUNTS),$(BUILD)/ways$(ways)/synth/$(TOP).v)
	@for ways in $(WAY_COUNTS); do \
		printf 'SHD_WAYS %-3s %s\n' $$ways "$$(grep -E '^(cells|area)' $(BUILD)/ways$$ways/synth/results.rpt | tr '\n' ' ')"; \
	done

# ============================================================================
# Floorplan, power grid and placement
# ============================================================================

FLOW_COMMON := flow/settings.tcl $(FUNC_SDC) tools/tools.mk

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/regions.tcl,$(VT_LIST))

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

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/place/$(TOP).def $(FLOW_COMMON) flow/cts.tcl flow/clock_report.tcl,$(VT_LIST))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/place/$(TOP).odb \
		$(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 \
		|| { tail -20 $(@D)/cts.log; exit 1; }

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/cts/$(TOP).def $(FLOW_COMMON) flow/route.tcl flow/clock_report.tcl,$(VT_LIST))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/cts/$(TOP).odb \
		$(PNR) flow/route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	mkdir -p $(BUILD)/final
	cp $(@D)/$(TOP).def $(@D)/$(TOP).odb $(BUILD)/final/

floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn:       $(BUILD)/pdn/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb
cts:       $(BUILD)/cts/$(TOP).odb
route:     $(BUILD)/route/$(TOP).odb

# ============================================================================
# GDS and picture
# ============================================================================

$(BUILD)/final/$(TOP).gds: $(BUILD)/route/$(TOP).odb flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(CELL_GDS) \
		--allow-empty $(MACROS) --out $@ > $(BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/final/gds.log; exit 1; }

doc/layout.png: $(BUILD)/final/$(TOP).gds flow/layout_picture.py
	$(KLAYOUT_PYTHON) flow/layout_picture.py --gds $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--width 800 --hide 80/0 90/0 --out $@

gds: $(BUILD)/final/$(TOP).gds doc/layout.png

# A stage's picture, as make picture-place; PICTURE_CELLS keeps only the
# cells that match its patterns, such as 'u_trk0.* u_trk1.*'.
picture-%: $(BUILD)/%/$(TOP).odb
	@mkdir -p $(BUILD)/pics
	STAGE_DIR=$(BUILD)/pics PICTURE_DEF=$(BUILD)/$*/$(TOP).def PICTURE_PNG=$(BUILD)/pics/$*.png \
		$(PICTURE) flow/picture.tcl > $(BUILD)/pics/$*.log 2>&1 \
		|| { tail -20 $(BUILD)/pics/$*.log; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

# The timing models are written from constraints without the input drivers,
# which would otherwise count into every arc of the model.
$(BUILD)/handoff/$(TOP)_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BUILD)/handoff/$(TOP).%.lib: $(BUILD)/route/$(TOP).odb $(BUILD)/handoff/$(TOP)_model.sdc flow/handoff.tcl
	HANDOFF_CORNER=$* HANDOFF_CORNERS="$(CORNERS)" HANDOFF_DIR=$(@D) STAGE_DIR=$(@D) \
		FINAL_DB=$(BUILD)/final/$(TOP).odb MODEL_SDC=$(BUILD)/handoff/$(TOP)_model.sdc \
		$(PNR) flow/handoff.tcl > $(@D)/handoff.$*.log 2>&1 \
		|| { tail -20 $(@D)/handoff.$*.log; exit 1; }

HANDOFF_FIRST := $(BUILD)/handoff/$(TOP).$(firstword $(CORNERS)).lib
HANDOFF_ALL   := $(foreach corner,$(CORNERS),$(BUILD)/handoff/$(TOP).$(corner).lib)

lef netlist sdc: $(HANDOFF_FIRST)
liberty spef handoff: $(HANDOFF_ALL)

# ============================================================================
# Checks
# ============================================================================

check_floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(BUILD)/floorplan/$(TOP).def --placed $(BUILD)/place/$(TOP).def \
		$(if $(wildcard $(BUILD)/final/$(TOP).def),--routed $(BUILD)/final/$(TOP).def)

check_utilization: $(BUILD)/floorplan/$(TOP).odb
	python3 scripts/check_utilization.py --def $(BUILD)/floorplan/$(TOP).def --lef $(LEF_FILES)

check_vt: $(HANDOFF_FIRST)
	python3 scripts/check_vt.py --netlist $(BUILD)/handoff/$(TOP).v

check_clock: $(BUILD)/cts/$(TOP).odb
	python3 scripts/check_clock.py $(BUILD)/cts/clock.rpt \
		$(if $(wildcard $(BUILD)/route/clock.rpt),$(BUILD)/route/clock.rpt)

checks: check_utilization check_floorplan check_clock check_vt

# ============================================================================
# CI flow
# ============================================================================

# Synthesis to the first global placement, failing on constraint, macro or
# supply faults, then the equivalence of the synthesized netlist to the RTL.
# The placed DEF is the one for the early sign-off run.
CI_DIR := $(BUILD)/ci

$(CI_DIR)/$(TOP).def: $(BUILD)/pdn/$(TOP).odb flow/ci_place.tcl
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/pdn/$(TOP).odb \
		$(PNR) flow/ci_place.tcl > $(@D)/ci_place.log 2>&1 \
		|| { grep -E 'ci_place|Error' $(@D)/ci_place.log; rm -f $@; exit 1; }
	@grep -E '^ci_place' $(@D)/ci_place.log

$(CI_DIR)/equiv.pass: $(BUILD)/synth/$(TOP).v tools/equiv_job.yaml
	rm -rf $(CI_DIR)/eq $@
	mkdir -p $(CI_DIR)/eq
	$(EQUIV_REF) $(CI_DIR)/eq/ref.v $(RTL_FILES) > $(CI_DIR)/eq/ref.log 2>&1 \
		|| { tail -20 $(CI_DIR)/eq/ref.log; exit 1; }
	$(EQUIV_NETLIST) $< > $(CI_DIR)/eq/net.v
	$(EQUIV_JOB) > $(CI_DIR)/equiv.yaml
	cd $$(realpath $(CI_DIR)) && $(EQUIV) equiv.yaml > eq/run.log 2>&1 \
		|| { tail -20 eq/run.log; exit 1; }
	tail -3 $(CI_DIR)/eq/run.log
	touch $@

ci-flow: $(CI_DIR)/$(TOP).def $(CI_DIR)/equiv.pass check_utilization
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(BUILD)/floorplan/$(TOP).def --placed $(CI_DIR)/$(TOP).def --no-chains

# ============================================================================
# Later stages
# ============================================================================

