# ----------------------------------------------------------------------------
# Makefile
# Build of the tier placement engine
# ----------------------------------------------------------------------------

TOP       := tpe
BUILD     ?= build
THREADS   := 4
SIGNOFF_JOBS := 8
VT_LIST   := LVT RVT SLVT
SYNTH_VT  := LVT RVT
FUNC_SDC  := constraints/tpe_func.sdc
SHIFT_SDC := constraints/tpe_shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CORNERS   := SS FF

# Speed grade that the flow closes, 1000 (1 GHz) or 850. Both sign-off
# configurations judge the one layout.
GRADE     ?= 1000

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export VT_LIST FUNC_SDC GRADE

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS      := $(subst VT,,$(VT_LIST))
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: all synth synth-ways floorplan pdn global spares place cts route eco recover gds handoff lef liberty netlist spef sdc \
	checks check_floorplan check_spares check_utilization check_vt check_clock check_gate_clock ci-flow \
	test-check-spares FORCE
all: gds handoff

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns only when the content of its inputs changes. Each stamp holds
# the hash of the input files and settings, and is rewritten only when that
# hash differs, so its date moves with the content alone. A stage's stamp
# also takes the stamp of the stage before it, because attributes such as
# dont_touch live in the database and not in its DEF.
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
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(SYNTH_VT) $(GRADE))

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
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/pins_101.tcl flow/scan_swap.tcl flow/regions.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/$(TOP).v \
		$(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(TOP).def $(BUILD)/floorplan/inputs.sha $(FLOW_COMMON) flow/pdn.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/floorplan/$(TOP).odb \
		$(PNR) flow/pdn.tcl > $(@D)/pdn.log 2>&1 \
		|| { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD)/global/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(TOP).def $(BUILD)/pdn/inputs.sha $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/global/$(TOP).odb: $(BUILD)/global/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/pdn/$(TOP).odb \
		$(PNR) flow/global_place.tcl > $(@D)/global.log 2>&1 \
		|| { tail -20 $(@D)/global.log; exit 1; }

# Spare cell groups go in after global placement, before legalization.
$(BUILD)/spares/inputs.sha: $(BUILD)/global/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/global/$(TOP).def $(BUILD)/global/inputs.sha $(FLOW_COMMON) flow/spares.tcl flow/spare_cells.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/global/$(TOP).odb \
		$(PNR) flow/spares.tcl > $(@D)/spares.log 2>&1 \
		|| { tail -20 $(@D)/spares.log; exit 1; }
	@grep -E '^spare:' $(@D)/spares.log

$(BUILD)/place/inputs.sha: $(BUILD)/spares/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/spares/$(TOP).def $(BUILD)/spares/inputs.sha $(FLOW_COMMON) flow/place.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/spares/$(TOP).odb \
		$(PNR) flow/place.tcl > $(@D)/place.log 2>&1 \
		|| { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/place/$(TOP).def $(BUILD)/place/inputs.sha $(FLOW_COMMON) flow/cts.tcl flow/scan_leaves.tcl flow/clock_report.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/place/$(TOP).odb \
		$(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 \
		|| { tail -20 $(@D)/cts.log; exit 1; }

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/cts/$(TOP).def $(BUILD)/cts/inputs.sha $(FLOW_COMMON) flow/route.tcl flow/clock_report.tcl,$(VT_LIST) $(GRADE))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/cts/$(TOP).odb \
		$(PNR) flow/route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }

# ============================================================================
# ECO
# ============================================================================

# One round a mode on the routed database, each with its own constraints:
# mission mode first, then shift, whose clocks are timed together. A round
# with nothing to repair writes the database unchanged. ECO_SPEF_DIR may
# name the parasitics of a sign-off run on this same layout.
ECO_SPEF_DIR ?=

# Settings of the layout tool for the hold repair
HOLD_REPAIR_HOOK := tools/hold_repair.tcl

$(BUILD)/eco/func/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/route/$(TOP).def $(BUILD)/route/inputs.sha $(FLOW_COMMON) flow/eco.tcl flow/clock_report.tcl $(HOLD_REPAIR_HOOK),$(VT_LIST) $(GRADE) $(ECO_SPEF_DIR))

$(BUILD)/eco/func/$(TOP).odb: $(BUILD)/eco/func/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/route/$(TOP).odb ECO_SDC=$(FUNC_SDC) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		HOLD_REPAIR_HOOK=$(HOLD_REPAIR_HOOK) \
		$(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { tail -20 $(@D)/eco.log; rm -f $@; exit 1; }
	@grep -E '^eco' $(@D)/eco.log

$(BUILD)/eco/shift/inputs.sha: $(BUILD)/eco/func/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/eco/func/$(TOP).def $(BUILD)/eco/func/inputs.sha $(FLOW_COMMON) $(SHIFT_SDC) flow/eco.tcl flow/clock_report.tcl $(HOLD_REPAIR_HOOK),$(VT_LIST) $(GRADE))

$(BUILD)/eco/shift/$(TOP).odb: $(BUILD)/eco/shift/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/eco/func/$(TOP).odb ECO_SDC=$(SHIFT_SDC) HOLD_REPAIR_HOOK=$(HOLD_REPAIR_HOOK) \
		$(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { tail -20 $(@D)/eco.log; rm -f $@; exit 1; }
	@grep -E '^eco' $(@D)/eco.log

# Leakage and size recovery on the repaired layout: cells off the critical
# paths to RVT and smaller drives, clock cells, gates and port flops kept.
$(BUILD)/recover/inputs.sha: $(BUILD)/eco/shift/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/eco/shift/$(TOP).def $(BUILD)/eco/shift/inputs.sha $(FLOW_COMMON) $(SHIFT_SDC) flow/recover.tcl flow/clock_report.tcl $(HOLD_REPAIR_HOOK),$(VT_LIST) $(GRADE))

$(BUILD)/recover/$(TOP).odb: $(BUILD)/recover/inputs.sha
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/eco/shift/$(TOP).odb SHIFT_SDC=$(SHIFT_SDC) HOLD_REPAIR_HOOK=$(HOLD_REPAIR_HOOK) \
		$(PNR) flow/recover.tcl > $(@D)/recover.log 2>&1 \
		|| { tail -20 $(@D)/recover.log; rm -f $@; exit 1; }
	@grep -E '^recover: (batch|done|hold|setup)' $(@D)/recover.log | tail -12
	mkdir -p $(BUILD)/final
	cp $(@D)/$(TOP).def $(@D)/$(TOP).odb $(BUILD)/final/

floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn:       $(BUILD)/pdn/$(TOP).odb
global:    $(BUILD)/global/$(TOP).odb
spares:    $(BUILD)/spares/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb
cts:       $(BUILD)/cts/$(TOP).odb
route:     $(BUILD)/route/$(TOP).odb
eco:       $(BUILD)/eco/shift/$(TOP).odb
recover:   $(BUILD)/recover/$(TOP).odb

# ============================================================================
# GDS and picture
# ============================================================================

$(BUILD)/final/$(TOP).gds: $(BUILD)/recover/$(TOP).odb flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(CELL_GDS) \
		--allow-empty $(MACROS) --out $@ > $(BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/final/gds.log; exit 1; }

doc/layout.png: $(BUILD)/recover/$(TOP).odb flow/layout_picture.py
	$(KLAYOUT_PYTHON) flow/layout_picture.py --def $(BUILD)/final/$(TOP).def --lef $(LEF_FILES) \
		--macros $(MACROS) --width 800 --out $@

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

# Speed grades with their core periods in ps, as the constraints give them,
# and the stems of their hand-off SDC files. The 1 GHz files keep the names
# of the earlier releases.
GRADES           := 1000 850
CORE_PERIOD_1000 := 1000
CORE_PERIOD_850  := 1176
SDC_STEM_1000    := $(TOP)
SDC_STEM_850     := $(TOP)_850

# Core periods of the grades other than $(1), as alternatives of a pattern
space         := $(subst ,, )
other_periods  = $(subst $(space),|,$(strip $(foreach other,$(filter-out $(1),$(GRADES)),$(CORE_PERIOD_$(other)))))

# The timing models are written from constraints without the input drivers,
# which would otherwise count into every arc of the model.
MODEL_SDC := $(BUILD)/handoff/$(TOP)_model.sdc

# The models, the port timing and the SPEF serve both grades and are written
# at the one that the flow closes. The arcs hold no value that depends on the
# period, which make model-grades shows by writing the first corner again at
# the other grade.
MODEL_GRADE := 1000

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# One session a corner writes the raw model, the SPEF and the flat port
# timing, and the first corner's session the raw abstract and the netlist.
$(BUILD)/handoff/raw/$(TOP).%.lib: $(BUILD)/recover/$(TOP).odb $(MODEL_SDC) flow/handoff.tcl
	@mkdir -p $(BUILD)/handoff
	GRADE=$(MODEL_GRADE) HANDOFF_CORNER=$* HANDOFF_CORNERS="$(CORNERS)" HANDOFF_DIR=$(BUILD)/handoff \
		STAGE_DIR=$(BUILD)/handoff FINAL_DB=$(BUILD)/final/$(TOP).odb MODEL_SDC=$(MODEL_SDC) \
		$(PNR) flow/handoff.tcl > $(BUILD)/handoff/handoff.$*.log 2>&1 \
		|| { tail -20 $(BUILD)/handoff/handoff.$*.log; exit 1; }

# The model writer leaves the derates off the delay arcs.
$(BUILD)/handoff/$(TOP).%.lib: $(BUILD)/handoff/raw/$(TOP).%.lib $(MODEL_SDC) scripts/model_derate.py scripts/liberty.py
	python3 scripts/model_derate.py --lib $< --sdc $(MODEL_SDC) --out $@

HANDOFF_RAW   := $(BUILD)/handoff/raw/$(TOP).$(firstword $(CORNERS)).lib
HANDOFF_ALL   := $(foreach corner,$(CORNERS),$(BUILD)/handoff/$(TOP).$(corner).lib)
MODES         := func shift
HANDOFF_SDC   := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(BUILD)/handoff/$(SDC_STEM_$(grade)).$(mode).sdc))
TECH_LEF      := $(firstword $(LEF_FILES))

# The abstract covers M1 to M7 whole, but for the pins' access.
$(BUILD)/handoff/$(TOP).lef: $(HANDOFF_RAW) scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --lef $(BUILD)/handoff/raw/$(TOP).lef --tech $(TECH_LEF) --out $@

# One SDC for each mode and grade that reads no other file, with the port
# budgets resolved against the routed tree at the first corner. Each must
# hold its own grade's core period, as the bound of the reset wires in both
# modes, and no other grade's.
define handoff_sdc_rule
$$(BUILD)/handoff/$$(SDC_STEM_$(1)).%.sdc: constraints/$$(TOP)_%.sdc $$(HANDOFF_RAW) flow/handoff_sdc.tcl
	GRADE=$(1) HANDOFF_CORNERS="$$(CORNERS)" STAGE_DIR=$$(@D) FINAL_DB=$$(BUILD)/final/$$(TOP).odb \
		HANDOFF_SPEF=$$(BUILD)/handoff/$$(TOP).$$(firstword $$(CORNERS)).spef MODE_SDC=$$< OUT_SDC=$$@ \
		$$(PNR) flow/handoff_sdc.tcl > $$(@D)/handoff_sdc.$(1).$$*.log 2>&1 \
		|| { tail -20 $$(@D)/handoff_sdc.$(1).$$*.log; rm -f $$@; exit 1; }
	@! grep -nE '^[[:space:]]*source[[:space:]]|/opt/' $$@ || { echo "handoff: $$@ reads another file"; rm -f $$@; exit 1; }
	@grep -qE ' $$(CORE_PERIOD_$(1))\.0000\]?$$$$' $$@ \
		|| { echo "handoff: $$@ has no bound of $$(CORE_PERIOD_$(1)) ps"; rm -f $$@; exit 1; }
	@! grep -nE ' ($$(call other_periods,$(1)))\.0000\]?$$$$' $$@ \
		|| { echo "handoff: $$@ holds the period of another grade"; rm -f $$@; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_sdc_rule,$(grade))))

$(BUILD)/handoff/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	cp $< $@

# The first corner's raw model written again at each other grade, which must
# equal MODEL_GRADES_LIB, the hand-off model, byte for byte.
MODEL_GRADES_DIR ?= $(BUILD)/model_grades
MODEL_GRADES_LIB ?= $(HANDOFF_RAW)

.PHONY: model-grades
model-grades: $(MODEL_GRADES_LIB) $(MODEL_SDC)
	@for grade in $(filter-out $(MODEL_GRADE),$(GRADES)); do \
		dir=$(MODEL_GRADES_DIR)/$$grade; mkdir -p $$dir; \
		GRADE=$$grade HANDOFF_CORNER=$(firstword $(CORNERS)) HANDOFF_CORNERS="$(CORNERS)" HANDOFF_DIR=$$dir \
			STAGE_DIR=$$dir FINAL_DB=$(BUILD)/final/$(TOP).odb MODEL_SDC=$(MODEL_SDC) \
			$(PNR) flow/handoff.tcl > $$dir/handoff.log 2>&1 || { tail -20 $$dir/handoff.log; exit 1; }; \
		if cmp $(MODEL_GRADES_LIB) $$dir/raw/$(TOP).$(firstword $(CORNERS)).lib; then \
			echo "model-grades: $(notdir $(MODEL_GRADES_LIB)) at grade $(MODEL_GRADE) equals the model at grade $$grade"; \
		else \
			echo "model-grades: FAIL, $(MODEL_GRADES_LIB) differs from the model at grade $$grade"; exit 1; \
		fi; \
	done

lef: $(BUILD)/handoff/$(TOP).lef
netlist: $(HANDOFF_RAW)
sdc: $(HANDOFF_SDC)
liberty: $(HANDOFF_ALL)
spef: $(foreach corner,$(CORNERS),$(BUILD)/handoff/raw/$(TOP).$(corner).lib)
handoff: $(HANDOFF_ALL) $(BUILD)/handoff/$(TOP).lef $(HANDOFF_SDC) $(BUILD)/handoff/$(TOP).gds

# ============================================================================
# Checks
# ============================================================================

check_floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(BUILD)/floorplan/$(TOP).def --placed $(BUILD)/place/$(TOP).def \
		$(if $(wildcard $(BUILD)/final/$(TOP).def),--routed $(BUILD)/final/$(TOP).def)
	python3 scripts/check_spares.py --build $(BUILD) --stages place --final $(BUILD)/place/$(TOP).def \
		--plan doc/bus_plan.rst --lef $(LEF_FILES)

# The spare stage's spares and revision ties in every later stage's DEF, read
# as the stages left them, so that a stage not yet run fails the check.
check_spares:
	python3 scripts/check_spares.py --build $(BUILD) --plan doc/bus_plan.rst --lef $(LEF_FILES)

# Each case is the good case with a patch of its own, whose first line names
# the items that must fail. A case may carry its own bus plan.
SPARE_CASES    := tests/cases/spares
SPARE_CASE_DIR := $(BUILD)/check_spares
SPARE_PATCHES  := $(basename $(notdir $(wildcard $(SPARE_CASES)/*.patch)))

test-check-spares:
	@status=0; for case in good $(SPARE_PATCHES); do \
		dir=$(SPARE_CASE_DIR)/$$case; rm -rf $$dir; mkdir -p $$dir; \
		cp -r $(SPARE_CASES)/good/. $$dir/; \
		expect=""; \
		if [ $$case != good ]; then \
			patch -s -E -p1 -d $$dir < $(SPARE_CASES)/$$case.patch || { echo "$$case: patch failed"; status=1; continue; }; \
			expect=$$(sed -n '1s/^expect: //p' $(SPARE_CASES)/$$case.patch); \
		fi; \
		plan=doc/bus_plan.rst; [ -f $$dir/bus_plan.rst ] && plan=$$dir/bus_plan.rst; \
		python3 scripts/check_spares.py --build $$dir --plan $$plan --lef $(LEF_FILES) > $$dir/check.log 2>&1; \
		code=$$?; \
		failed=$$(sed -n 's/^FAIL \([0-9]\) .*/\1/p' $$dir/check.log | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
		verdict=$$(tail -1 $$dir/check.log); \
		if [ -z "$$expect" ]; then want="0 CHECK PASS"; else want="1 CHECK FAIL"; fi; \
		if [ "$$failed" = "$$expect" ] && [ "$$code $$verdict" = "$$want" ]; then \
			result="passes"; [ -n "$$failed" ] && result="fails items [$$failed]"; \
			echo "test-check-spares: $$case $$result as it should"; \
		else \
			echo "test-check-spares: $$case fails items [$$failed] with exit $$code, expected [$$expect]"; \
			tail -5 $$dir/check.log; status=1; \
		fi; \
		grep '^FAIL' $$dir/check.log | sed 's/^/    /'; \
	done; \
	[ $$status = 0 ] && echo "test-check-spares: PASS" || { echo "test-check-spares: FAIL"; exit 1; }

check_utilization: $(BUILD)/floorplan/$(TOP).odb
	python3 scripts/check_utilization.py --def $(BUILD)/floorplan/$(TOP).def --lef $(LEF_FILES)

check_vt: $(HANDOFF_RAW)
	python3 scripts/check_vt.py --netlist $(BUILD)/handoff/$(TOP).v

# The one layout serves both grades, so each clock report is held to the
# bounds of each grade, of which 1 GHz is the tighter.
check_clock: $(BUILD)/cts/$(TOP).odb
	python3 scripts/check_clock.py $(foreach grade,$(GRADES),--core-period $(CORE_PERIOD_$(grade))) $(BUILD)/cts/clock.rpt \
		$(if $(wildcard $(BUILD)/route/clock.rpt),$(BUILD)/route/clock.rpt) \
		$(if $(wildcard $(BUILD)/eco/func/clock.rpt),$(BUILD)/eco/func/clock.rpt)

# Each gated flop's clock arrival at SS against the flops that feed it,
# within the skew of the ungated sinks, and the clock slew at TT.
check_gate_clock: $(BUILD)/recover/$(TOP).odb
	@mkdir -p $(BUILD)/gate_clock
	STAGE_DIR=$(BUILD)/gate_clock FINAL_DB=$(BUILD)/final/$(TOP).odb \
		$(PNR) flow/gate_clock.tcl > $(BUILD)/gate_clock/gate_clock.log 2>&1 \
		|| { grep -E '^(gate_clock|Error)' $(BUILD)/gate_clock/gate_clock.log; exit 1; }
	@grep -E '^gate_clock' $(BUILD)/gate_clock/gate_clock.log

checks: check_utilization check_floorplan check_spares check_clock check_gate_clock check_vt

# ============================================================================
# CI flow
# ============================================================================

# Synthesis to the first global placement, failing on constraint, macro or
# supply faults, then the equivalence of the synthesized netlist to the RTL
# and the floorplan checks. The placed DEF is the one for the early sign-off
# run.
CI_DIR := $(BUILD)/ci

.PHONY: ci-place ci-equiv

$(CI_DIR)/$(TOP).def: $(BUILD)/pdn/$(TOP).odb flow/ci_place.tcl flow/spare_cells.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/pdn/$(TOP).odb \
		$(PNR) flow/ci_place.tcl > $(@D)/ci_place.log 2>&1 \
		|| { grep -E '^ci_place|Error' $(@D)/ci_place.log; rm -f $@; exit 1; }
	@grep -E '^ci_place' $(@D)/ci_place.log

# The job runs in the real folder behind $(CI_DIR), with its inputs in eq/.
$(CI_DIR)/equiv.pass: $(BUILD)/synth/$(TOP).v $(RTL_FILES) tools/equiv_job.yaml tools/tools.mk
	rm -rf $(CI_DIR)/eq $@
	mkdir -p $(CI_DIR)/eq
	$(EQUIV_REF) $(CI_DIR)/eq/ref.v $(RTL_FILES) > $(CI_DIR)/eq/ref.log 2>&1 \
		|| { tail -20 $(CI_DIR)/eq/ref.log; exit 1; }
	$(EQUIV_NETLIST) $< > $(CI_DIR)/eq/net.v
	cp -r $(BUILD)/synth/$(EQUIV_HINTS) $(CI_DIR)/eq/hints
	$(EQUIV_JOB) > $(CI_DIR)/equiv.yaml
	cd "$$(realpath $(CI_DIR))" && $(EQUIV) equiv.yaml > eq/run.log 2>&1 \
		|| { tail -20 eq/run.log; exit 1; }
	@tail -1 $(CI_DIR)/eq/run.log
	touch $@

ci-place: $(CI_DIR)/$(TOP).def
ci-equiv: $(CI_DIR)/equiv.pass

ci-flow: ci-place ci-equiv check_utilization
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(BUILD)/floorplan/$(TOP).def --placed $(CI_DIR)/$(TOP).def --no-chains
	python3 scripts/check_spares.py --build $(CI_DIR) --tables $(CI_DIR) --final $(CI_DIR)/$(TOP).def \
		--stages --plan doc/bus_plan.rst --lef $(LEF_FILES)

# ============================================================================
# Later stages
# ============================================================================

# ============================================================================
# Clock gate probes
# ============================================================================

# The load enable duty of every register group and clock gate in one bench
# run on the RTL, and the reset values of the gated groups after every core
# and register reset of the reset runs, both in four states. Each probe is
# a top of its own around the bench, which it leaves as it is, and takes the
# RTL of the four-state run, so XPROP_RTL_DIR puts a copy in place of rtl/.
DUTY_TEST   ?= workload
DUTY_DIR    ?= $(BUILD)/enable_duty
RESET_TESTS := resets reset_random+seed=1
RESET_DIR   ?= $(BUILD)/gate_reset
PROBE_FILES  = $(filter-out %_tb.sv,$(BENCH_FILES)) $(CELL_MODELS) \
               $(MACRO_MODELS) $(XPROP_RTL) $(filter %_tb.sv,$(BENCH_FILES))

.PHONY: enable-duty gate-reset
enable-duty:
	@mkdir -p $(DUTY_DIR)
	printf '%s\n' $(PROBE_FILES) tests/enable_duty.sv > $(DUTY_DIR)/files.f
	$(call SIM_XPROP,enable_duty,$(DUTY_DIR)/files.f) +test=$(DUTY_TEST) +duty_out=$(DUTY_DIR)/$(DUTY_TEST).tsv \
		> $(DUTY_DIR)/$(DUTY_TEST).log 2>&1 || { tail -20 $(DUTY_DIR)/$(DUTY_TEST).log; rm -f $(DUTY_DIR)/$(DUTY_TEST).tsv; exit 1; }
	@grep -q '^enable_duty: PASS' $(DUTY_DIR)/$(DUTY_TEST).log \
		|| { tail -20 $(DUTY_DIR)/$(DUTY_TEST).log; rm -f $(DUTY_DIR)/$(DUTY_TEST).tsv; exit 1; }
	@grep '^enable_duty' $(DUTY_DIR)/$(DUTY_TEST).log

gate-reset:
	@mkdir -p $(RESET_DIR)
	printf '%s\n' $(PROBE_FILES) tests/gate_reset.sv > $(RESET_DIR)/files.f
	@for run in $(RESET_TESTS); do \
		$(call SIM_XPROP,gate_reset,$(RESET_DIR)/files.f) $$(echo +test=$$run | sed 's/+seed/ +seed/') \
			> $(RESET_DIR)/$$run.log 2>&1 || { tail -20 $(RESET_DIR)/$$run.log; exit 1; }; \
		grep -q '^gate_reset: PASS' $(RESET_DIR)/$$run.log || { tail -20 $(RESET_DIR)/$$run.log; exit 1; }; \
		grep '^gate_reset' $(RESET_DIR)/$$run.log; \
	done

# ============================================================================
# Hold by class
# ============================================================================

# Hold misses of the routed database by class, before the hold repair, in
# each mode. HOLD_DB may name any stage's database.
HOLD_DB      ?= $(BUILD)/route/$(TOP).odb
HOLD_DIR     ?= $(BUILD)/hold
HOLD_TRACE_PS := 5

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_DIR)
	for mode in $(MODES); do \
		STAGE_DIR=$(HOLD_DIR) PREVIOUS_DB=$(HOLD_DB) HOLD_SDC=constraints/$(TOP)_$$mode.sdc \
			HOLD_OUT=$(HOLD_DIR)/$$mode.tsv HOLD_TRACE_PS=$(HOLD_TRACE_PS) \
			$(PNR) flow/hold_report.tcl > $(HOLD_DIR)/$$mode.log 2>&1 \
			|| { tail -20 $(HOLD_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_classes.py $(foreach mode,$(MODES),--report $(mode) $(HOLD_DIR)/$(mode).tsv) \
		--below-ps 0 | tee $(HOLD_DIR)/classes.rpt
	python3 scripts/hold_classes.py $(foreach mode,$(MODES),--report $(mode) $(HOLD_DIR)/$(mode).tsv) \
		--below-ps $(HOLD_TRACE_PS) --examples 0 | tee -a $(HOLD_DIR)/classes.rpt

# ============================================================================
# Power by group
# ============================================================================

# The sign-off's power split into the clock network, registers, logic and
# macros, with each register group's clock power and enable duty, and the
# hold buffer, Vt and area counts. POWER_RUN names a sign-off run folder
# whose power check ran on POWER_DEF; neither is rebuilt here.
POWER_RUN  ?= $(BUILD)/signoff/$(TOP)
POWER_DEF  ?= $(BUILD)/final/$(TOP).def
POWER_DUTY ?= $(BUILD)/enable_duty/workload.tsv
POWER_DIR  ?= $(BUILD)/power_groups

.PHONY: power-groups power-goals
power-groups:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py --run $(POWER_RUN) --def $(POWER_DEF) --lef $(LEF_FILES) \
		--liberty $(BUS_LIBS) --limits signoff/tpe.limits.toml --duty $(POWER_DUTY) \
		--sta-command "$(PNR)" --out $(POWER_DIR)/power.rst --figures $(POWER_DIR)/power.json

power-goals: power-groups
	python3 scripts/check_power_goals.py $(POWER_DIR)/power.json

# ============================================================================
# Power with demotion activity
# ============================================================================

# A second power estimate at each grade, by the sign-off's own power check
# on the activity of the demotion limit run, beside the release run on the
# workload. Each estimate configuration includes one release configuration,
# whose run of the same name DEMOTION_REFERENCE must hold, on the same DEF.
# The enable probe gives both runs' gate duty at the grade's period.
DEMOTION_CONFIGS   ?= signoff/$(TOP)_demotion.toml signoff/$(TOP)_1000_demotion.toml
DEMOTION_DIR       ?= $(BUILD)/power_demotion
DEMOTION_REFERENCE ?= $(BUILD)/signoff
DEMOTION_JOBS      ?= 4

# One probe run inside the loop below: $(1) names its table, $(2) gives its
# plusargs.
DEMOTION_PROBE = $(call SIM_XPROP,enable_duty,$(DEMOTION_DIR)/probe.f) $(2) +period_ns=$$period \
                 +duty_out=$$duty/$(1).tsv > $$duty/$(1).log 2>&1 \
                 && grep -q '^enable_duty: PASS' $$duty/$(1).log \
                 || { echo "power-demotion: enable probe of $(2) failed"; tail -5 $$duty/$(1).log; \
                      rm -f $$duty/$(1).tsv; status=1; }

.PHONY: power-demotion
power-demotion:
	@mkdir -p $(DEMOTION_DIR)
	printf '%s\n' $(PROBE_FILES) tests/enable_duty.sv > $(DEMOTION_DIR)/probe.f
	@status=0; grades=; for config in $(DEMOTION_CONFIGS); do \
		settings=$$(python3 scripts/power_demotion.py probe $$config) || { echo "$$settings"; status=1; continue; }; \
		set -- $$settings; period=$$1; release=$$2; shift 2; plusargs="$$*"; \
		name=$$(basename $$config .toml); run=$(DEMOTION_DIR)/$$name; duty=$$run.duty; \
		echo "power-demotion: $$name, $$plusargs at $$period ns"; \
		signoff run $$config --only power -j $(DEMOTION_JOBS) --out $$run > $$run.log 2>&1 || status=1; \
		tail -2 $$run.log; \
		mkdir -p $$duty; \
		$(call DEMOTION_PROBE,workload,+test=workload); \
		$(call DEMOTION_PROBE,demotion,$$plusargs); \
		grades="$$grades --grade $$config $$run $$duty/demotion.tsv $(DEMOTION_REFERENCE)/$$release $$duty/workload.tsv"; \
	done; \
	python3 scripts/power_demotion.py table $$grades \
		--out $(DEMOTION_DIR)/power.rst --figures $(DEMOTION_DIR)/power.json || status=1; \
	exit $$status

# ============================================================================
# Bus plan
# ============================================================================

# The as-built table of the bus plan, from the routed DEF, with each bus's
# worst slack at each grade from a timing run of its own. The hand-off SPEF
# of the slow corner is read only when it is newer than the DEF, because an
# older one belongs to another layout; otherwise the routed wires are
# extracted again.
BUS_DEF  ?= $(BUILD)/final/$(TOP).def
BUS_SPEF ?= $(BUILD)/handoff/$(TOP).SS.spef
BUS_DIR  ?= $(BUILD)/bus_plan
BUS_RUN  ?=
BUS_LIBS := $(foreach vt,$(VT_LIST),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
              $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: bus-plan
bus-plan:
	@mkdir -p $(BUS_DIR)
	python3 scripts/bus_plan.py --plan doc/bus_plan.rst --def $(BUS_DEF) \
		--lef $(LEF_FILES) --liberty $(BUS_LIBS) \
		$(shell test -f $(BUS_SPEF) -a $(BUS_SPEF) -nt $(BUS_DEF) && echo --spef $(BUS_SPEF)) \
		--timing-command "$(BUS_TIMING)" --run-name "$(BUS_RUN)" $(foreach grade,$(GRADES),--grade $(grade)) \
		--out $(BUS_DIR)/as_built.rst

# ============================================================================
# Timing classes
# ============================================================================

# The failing setup endpoints of a sign-off run at SS, in mission mode, sorted
# by path class with the bus plan's ends, each class with its worst path's
# macro, cell and wire delay and the Vt of its cells. The run's own layout,
# Liberty copies and SPEF are timed again with the grade's constraints.
CLASSES_RUN   ?= $(BUILD)/signoff/$(TOP)_1000
CLASSES_DIR   ?= $(BUILD)/timing_classes
CLASSES_TITLE ?= $(CLASSES_RUN), func, SS, grade $(GRADE)
TIMER         := openroad -no_splash -threads $(THREADS) -exit

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASSES_DIR)
	CLASSES_RUN=$(CLASSES_RUN) CLASSES_LIBS="$(BUS_LIBS)" CLASSES_CORNER=SS CLASSES_SLACK=0 \
		CLASSES_JSON=$(CLASSES_DIR)/paths.json \
		$(TIMER) scripts/timing_classes.tcl > $(CLASSES_DIR)/paths.log 2>&1 \
		|| { tail -20 $(CLASSES_DIR)/paths.log; exit 1; }
	python3 scripts/timing_classes.py --paths $(CLASSES_DIR)/paths.json --plan doc/bus_plan.rst \
		--title "$(CLASSES_TITLE)" --out $(CLASSES_DIR)/classes.txt

# ============================================================================
# Recovery guard
# ============================================================================

# The recovery stage's setup guard derived again on a routed layout: the
# setup slack of every endpoint at SS in both modes, as the layout tool reads
# it in the stage's last check, against the same endpoint in a sign-off run
# of that layout at GRADE. The recovery's input layout shows how far the
# stage moved each endpoint. The derived guard is the stage's setup goal
# and the layout tool's largest optimism over every endpoint, rounded up,
# with GUARD_MARGIN on top, and the target fails where the guard of the
# flow settings is under it. GUARD_BUILD may name another build folder,
# which is only read, and GUARD_SPEF a sign-off SPEF that the layout tool
# reads in place of its own extraction.
GUARD_BUILD     ?= $(BUILD)
GUARD_DB        ?= $(GUARD_BUILD)/final/$(TOP).odb
GUARD_BEFORE_DB ?= $(GUARD_BUILD)/eco/shift/$(TOP).odb
GUARD_RUN_1000  := $(TOP)_1000
GUARD_RUN_850   := $(TOP)
GUARD_RUN       ?= $(GUARD_BUILD)/signoff/$(GUARD_RUN_$(GRADE))
GUARD_SPEF      ?=
GUARD_MARGIN    ?= 0
GUARD_DIR       ?= $(BUILD)/recovery_guard

.PHONY: recovery-guard
recovery-guard:
	@mkdir -p $(GUARD_DIR)
	STAGE_DIR=$(GUARD_DIR) GUARD_DB=$(GUARD_DB) GUARD_SPEF=$(GUARD_SPEF) GUARD_OUT=$(GUARD_DIR)/final.tsv \
		SHIFT_SDC=$(SHIFT_SDC) $(PNR) scripts/recovery_guard.tcl > $(GUARD_DIR)/final.log 2>&1 \
		|| { tail -20 $(GUARD_DIR)/final.log; exit 1; }
	STAGE_DIR=$(GUARD_DIR) GUARD_DB=$(GUARD_BEFORE_DB) GUARD_SPEF= GUARD_OUT=$(GUARD_DIR)/before.tsv \
		SHIFT_SDC=$(SHIFT_SDC) $(PNR) scripts/recovery_guard.tcl > $(GUARD_DIR)/before.log 2>&1 \
		|| { tail -20 $(GUARD_DIR)/before.log; exit 1; }
	python3 scripts/recovery_guard.py --layout $(GUARD_DIR)/final.tsv --before $(GUARD_DIR)/before.tsv \
		--run $(GUARD_RUN) --def $(GUARD_DB:.odb=.def) --settings flow/settings.tcl \
		--margin-ps $(GUARD_MARGIN) --out $(GUARD_DIR)/guard.rpt

# ============================================================================
# Integration tables
# ============================================================================

# Pin groups, power straps and obstructions of the hand-off LEF, and the
# timing models against the flat port timing of the same views, as printed in
# the integration notes. Neither view is rebuilt here, and a missing one
# fails. The model may be no more than MODEL_TOLERANCE ps more optimistic
# than flat timing on any port.
INTEGRATION_LEF   ?= $(BUILD)/handoff/$(TOP).lef
INTEGRATION_MODEL ?= $(BUILD)/handoff
INTEGRATION_PORTS ?= $(BUILD)/handoff
INTEGRATION_DIR   ?= $(BUILD)/integration
MODEL_TOLERANCE   := 3

.PHONY: integration-tables
integration-tables:
	@mkdir -p $(INTEGRATION_DIR)
	@status=0; \
	python3 scripts/abstract_table.py --lef $(INTEGRATION_LEF) > $(INTEGRATION_DIR)/abstract_tables.rst || status=1; \
	cat $(INTEGRATION_DIR)/abstract_tables.rst; \
	python3 scripts/model_budget.py --sdc $(FUNC_SDC) --tolerance $(MODEL_TOLERANCE) \
		--liberty $(foreach corner,$(CORNERS),$(corner)=$(INTEGRATION_MODEL)/$(TOP).$(corner).lib) \
		--ports $(foreach corner,$(CORNERS),$(corner)=$(INTEGRATION_PORTS)/ports.$(corner).tsv) \
		> $(INTEGRATION_DIR)/model_tables.rst || status=1; \
	cat $(INTEGRATION_DIR)/model_tables.rst; \
	if [ $$status -ne 0 ]; then rm -f $(INTEGRATION_DIR)/*.rst; echo "integration-tables: FAIL"; exit 1; fi

# The hand-off LEF placed alone in an empty die, with every routing track of
# M1 to M7 over the block checked for a free stretch away from the pins.
PROBE_LEF ?= $(BUILD)/handoff/$(TOP).lef
PROBE_DIR ?= $(BUILD)/abstract_probe

.PHONY: abstract-probe
abstract-probe:
	@mkdir -p $(PROBE_DIR)
	PROBE_TECH_LEF=$(TECH_LEF) PROBE_LEF=$(PROBE_LEF) PROBE_OUT=$(PROBE_DIR)/probe.rpt \
		$(PNR) flow/abstract_probe.tcl > $(PROBE_DIR)/probe.log 2>&1 \
		|| { tail -20 $(PROBE_DIR)/probe.log; exit 1; }
	@cat $(PROBE_DIR)/probe.rpt

# The hand-off LEF placed alone in an empty die, with a net from the die edge
# to each of its signal pins, routed globally and in detail.
ROUTE_LEF ?= $(BUILD)/handoff/$(TOP).lef
ROUTE_DIR ?= $(BUILD)/abstract_route

.PHONY: abstract-route
abstract-route:
	@mkdir -p $(ROUTE_DIR)
	ROUTE_TECH_LEF=$(TECH_LEF) ROUTE_LEF=$(ROUTE_LEF) ROUTE_OUT=$(ROUTE_DIR)/route.rpt \
		ROUTE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
		$(PNR) flow/abstract_route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
		|| { tail -5 $(ROUTE_DIR)/route.log; cat $(ROUTE_DIR)/route.rpt; exit 1; }
	@cat $(ROUTE_DIR)/route.rpt

# ============================================================================
# Scan shift and four-state checks
# ============================================================================

MACRO_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).sv)

# Kit cells that the RTL instantiates, for the project's own simulations
CELL_MODELS  := tb/models/ICGx1_ASAP7_75t_R.sv tests/cases/TIEHIx1_ASAP7_75t_L.sv \
                tests/cases/TIELOx1_ASAP7_75t_L.sv
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Shift through the eight chains of the routed netlist. The chains are traced
# from the netlist, and their lengths must match the placement log. Neither
# input is rebuilt here, and a missing one fails the check.
SCAN_NETLIST ?= $(BUILD)/handoff/$(TOP).v
SCAN_REPORT  ?= $(BUILD)/global/global.log
SCAN_DIR     ?= $(BUILD)/scan_shift

.PHONY: scan-shift xprop
scan-shift:
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
		--cells $(PLATFORM_DIR)/verilog/stdcell --vt $(VT_TAGS) \
		$(addprefix --macro-model ,tb/models/tpe_mem_trace_pkg.sv $(MACRO_MODELS)) \
		--bench tests/scan_shift_tb.sv --out $(SCAN_DIR) \
		--simulator "$(call SIM_GATES,scan_shift_tb,$(SCAN_DIR)/files.f)"

# One bench run on the RTL in four states, around which tests/xprop_watch.sv
# stands as the top. The bench fails on a control output that is unknown once
# reset has acted, and the watch on a credit count that is unknown at any
# clk_core edge after the first core reset.
XPROP_TEST    ?= workload
XPROP_RTL_DIR ?= rtl
XPROP_RTL     ?= $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,$(RTL_FILES))
XPROP_DIR     ?= $(BUILD)/xprop

xprop:
	@mkdir -p $(XPROP_DIR)
	printf '%s\n' $(filter-out %_tb.sv,$(BENCH_FILES)) $(CELL_MODELS) \
		$(MACRO_MODELS) $(XPROP_RTL) $(filter %_tb.sv,$(BENCH_FILES)) tests/xprop_watch.sv > $(XPROP_DIR)/files.f
	$(call SIM_XPROP,xprop_watch,$(XPROP_DIR)/files.f) +test=$(XPROP_TEST) > $(XPROP_DIR)/run.log 2>&1 \
		|| { tail -20 $(XPROP_DIR)/run.log; exit 1; }
	@grep -E '^BENCH ERROR' $(XPROP_DIR)/run.log | head -5
	@grep -q '^BENCH PASS' $(XPROP_DIR)/run.log && ! grep -qE '^BENCH (ERROR|FAIL)' $(XPROP_DIR)/run.log \
		|| { echo "xprop: $(XPROP_TEST) failed in four states, see $(XPROP_DIR)/run.log"; exit 1; }
	@grep -q '^xprop_watch: PASS' $(XPROP_DIR)/run.log \
		|| { grep '^xprop_watch' $(XPROP_DIR)/run.log; echo "xprop: $(XPROP_TEST) left a watched register unknown"; exit 1; }
	@grep "^xprop_watch: u_" $(XPROP_DIR)/run.log
	@echo "xprop: $(XPROP_TEST) passed in four states"

# ============================================================================
# Seed sweep
# ============================================================================

# Every bench run that draws random values, over SEEDS and at each core
# period of PERIODS, in four states as the xprop target runs the bench and in
# two states as the sign-off builds it. This sweep is not part of CI. It
# writes seeds.tsv and summary.txt to SEED_DIR, one line a run with its
# period, and fails on any run that fails, crashes, times out, prints no
# BENCH PASS or does not start with its test name and seed, on a line missing
# from seeds.tsv, and on a period that ran no run.
#
# Runs and what they draw at random:
#   workload      pages, reuse, lanes and writes of conflict-free traffic
#   newpages      new pages, lanes and writes at full rate
#   pairs         pages of each bank combination, regions, dense pairs
#   tails         rows next to the queue tails, page reuse, gaps
#   stress        hot pages, repeats, writes and the migration ready
#   resets        traffic and pages presented around each reset
#   epoch_window  hot and short page lists, regions in the conflict stretch
#   epoch_demote  pages of the demoted regions, free rows
#   reset_cycles  pages presented during resets and of the traffic after them
#   reset_random  settings, traffic, reset kind, point and length
#   limit_epoch   region pages and refills, traffic around the clearings
#   limit_writes  region pages and the wait before each limit write
#
# Core periods and the phase of clk_reg (5.0 ns) against clk_core:
#   1.176         850 MHz grade, ratio 4.252
#   1.000         1 GHz grade, ratio 5, the phase never moves
#   0.998         ratio 5.01, one core cycle of phase every 100 clk_reg cycles
#
# The bench toggles clk_core every half period at its 1 ps precision, so
# 0.999 ns runs as 1.000 ns and the script refuses it. A period must be an
# even number of picoseconds.
SEED_RUNS    := workload newpages pairs tails stress resets epoch_window \
                epoch_demote,demote_stall,demote_pause,demote_walk_count \
                reset_cycles reset_random limit_epoch limit_writes
SEEDS        ?= 1..20
PERIODS      ?= 1.176 1.000 0.998
SEED_JOBS    ?= 4
SEED_TIMEOUT ?= 600
SEED_DIR     ?= $(BUILD)/bench_seeds
SEED_FILES   := $(filter-out %_tb.sv,$(BENCH_FILES)) $(CELL_MODELS) \
                $(MACRO_MODELS) $(RTL_FILES) $(filter %_tb.sv,$(BENCH_FILES))
SEED_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

.PHONY: bench-seeds
$(SEED_DIR)/two_state/bench: $(SEED_FILES) tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' $(SEED_FILES) > $(@D)/files.f
	$(call SIM_BINARY,tpe_tb,$(@D)/files.f,$(@D)/obj) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/bench $@

bench-seeds: $(SEED_DIR)/two_state/bench
	printf '%s\n' $(SEED_FILES) > $(SEED_DIR)/files.f
	python3 scripts/bench_seeds.py --runs "$(SEED_RUNS)" --seeds "$(SEEDS)" --periods "$(PERIODS)" \
		--timescale "$(SEED_TIMESCALE)" --jobs $(SEED_JOBS) --timeout $(SEED_TIMEOUT) --out $(SEED_DIR) \
		--simulator "four-state=$(call SIM_XPROP,tpe_tb,$(SEED_DIR)/files.f)" \
		--simulator "verilator=$(SEED_DIR)/two_state/bench $(SIM_BINARY_ARGS)"

# ============================================================================
# Mutant proofs
# ============================================================================

# Each case in tests/cases is a mutant written as a patch of the RTL. Its proof
# compares the patched RTL with the RTL at the ports of tpe, from a start of
# zeros on both sides, with both clocks and both resets free. The units that
# a case does not keep are cut out with the macros: their outputs become
# inputs shared by both sides, and their input pins are compared. A case
# passes only when the prover ends with "Networks are equivalent".
MUTANT_DIR    ?= $(BUILD)/mutants
MUTANT_CASES  ?= mutant_005 mutant_109
MUTANT_WALL   ?= 900
MUTANT_UNITS  := tpe_sequencer tpe_lane_rx tpe_access_arb tpe_tracker_bank tpe_shadow_bank \
                 tpe_hist_bank tpe_selector tpe_resident tpe_grant tpe_demote tpe_regs
MUTANT_MODEL  := $(CELL_MODELS)
MUTANT_LIBS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# units kept by each case
MUTANT_KEEP_mutant_005 := tpe_selector
MUTANT_KEEP_mutant_109 := tpe_resident tpe_regs
MUTANT_KEEP_mutant_003 := tpe_resident tpe_regs

# cases that hold the inputs to the interface's rules
MUTANT_RULES_mutant_109 := scripts/mutant_inputs.sv
MUTANT_RULES_mutant_003 := scripts/mutant_inputs.sv
MUTANT_REACH_STEPS      := 120

MUTANT_PROVE   = read_aiger $(1); strash; &get; &scorr; &put; print_stats; dprove

# Under the input rules, signal correspondence first gave no answer in 12
# minutes on mutant 109, while the prover alone closed in 9.
MUTANT_PROVE_mutant_109 = read_aiger $(1); strash; print_stats; dprove
MUTANT_REACH   = read_aiger $(1); strash; print_stats; bmc3 -F $(MUTANT_REACH_STEPS); write_cex -a $(2)
MUTANT_SCRIPTS := scripts/mutant_cut.tcl scripts/mutant_miter.tcl scripts/mutant_inputs.sv $(MUTANT_MODEL)

.PHONY: mutant-proofs
$(MUTANT_DIR)/%/proof.log: tests/cases/%.patch $(RTL_FILES) $(MUTANT_SCRIPTS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $<
	export RTL_FILES="$(RTL_FILES)" MACRO_LIBS="$(MUTANT_LIBS)" CELL_MODEL="$(MUTANT_MODEL)" \
		CUT_UNITS="$(filter-out $(MUTANT_KEEP_$*),$(MUTANT_UNITS))"; \
	RTL_DIR=rtl NAME=gold OUT=$(@D)/gold.il yosys -q -l $(@D)/gold.log -c scripts/mutant_cut.tcl > /dev/null && \
	RTL_DIR=$(@D)/rtl NAME=gate OUT=$(@D)/gate.il yosys -q -l $(@D)/gate.log -c scripts/mutant_cut.tcl > /dev/null
	GOLD=$(@D)/gold.il GATE=$(@D)/gate.il OUT=$(@D)/miter.aig INPUT_RULES=$(MUTANT_RULES_$*) \
		yosys -q -l $(@D)/miter.log -c scripts/mutant_miter.tcl > /dev/null
	$(if $(MUTANT_RULES_$*),$(call mutant_reach,$*))
	timeout $(MUTANT_WALL) yosys-abc -c "$(call $(if $(MUTANT_PROVE_$*),MUTANT_PROVE_$*,MUTANT_PROVE),$(@D)/miter.aig)" > $@.run 2>&1; \
		echo "exit $$?" >> $@.run
	mv $@.run $@

# Under input rules, a bounded run must reach an acknowledged RESIDENT read
# after both resets, or the rules could hide every difference.
define mutant_reach
GOLD=$(@D)/gold.il GATE=$(@D)/gate.il OUT=$(@D)/reach.aig INPUT_RULES=$(MUTANT_RULES_$(1)) REACH=1 \
		yosys -q -l $(@D)/reach_miter.log -c scripts/mutant_miter.tcl > /dev/null
	yosys-abc -c "$(call MUTANT_REACH,$(@D)/reach.aig,$(@D)/reach.aiw)" > $(@D)/reach.log 2>&1
endef
MUTANT_RULED = $(foreach case,$(MUTANT_CASES),$(if $(MUTANT_RULES_$(case)),$(case)))

# The same claim put to the equivalence tool, with the synthesized mutant as
# candidate. It ended with no answer for mutants 5 and 109 (tools/).
.PHONY: mutant-equiv
$(MUTANT_DIR)/equiv/%/verdict.log: tests/cases/%.patch $(RTL_FILES) $(SYNTH_INPUTS) tools/mutant_equiv_job.yaml FORCE
	rm -rf $(@D)/eq $(@D)/synth $(@D)/rtl
	mkdir -p $(@D)/eq
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $<
	$(SYNTH) $(@D)/synth $(FUNC_SDC) $(addprefix $(@D)/,$(RTL_FILES)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	$(MUTANT_EQUIV_REF) $(@D)/eq/ref.v $(RTL_FILES) > $(@D)/eq/ref.log 2>&1 \
		|| { tail -20 $(@D)/eq/ref.log; exit 1; }
	cp $(@D)/synth/$(TOP).v $(@D)/eq/net.v
	cp -r $(@D)/synth/$(EQUIV_HINTS) $(@D)/eq/hints
	$(MUTANT_EQUIV_JOB) > $(@D)/equiv.yaml
	cd "$$(realpath $(@D))" && $(EQUIV) equiv.yaml > eq/run.log 2>&1; echo "exit $$?" >> eq/run.log
	grep -E 'Verdict|^exit' $(@D)/eq/run.log > $@

mutant-equiv: $(foreach case,$(MUTANT_CASES),$(MUTANT_DIR)/equiv/$(case)/verdict.log)
	@status=0; for case in $(MUTANT_CASES); do \
		echo "$$case: $$(head -1 $(MUTANT_DIR)/equiv/$$case/verdict.log)"; \
		grep -qx 'exit 0' $(MUTANT_DIR)/equiv/$$case/verdict.log || status=1; \
	done; exit $$status

# The cut of mutant 109 gives core ready to the rest of the design as an
# input held to its rule. Here the rule is checked on the real sequencer and
# reset synchronizer, with the sequencer the only unit kept, so the net is
# the one that the cut replaces.
MUTANT_READY_DIR   ?= $(MUTANT_DIR)/ready
MUTANT_READY_RTL   ?= rtl
MUTANT_READY_EDGES ?= 2
MUTANT_READY_WALL  ?= 300
MUTANT_READY_PROVE  = read_aiger $(1); strash; print_stats; pdr -T $(MUTANT_READY_WALL); write_cex -a $(2)

.PHONY: mutant-ready
$(MUTANT_READY_DIR)/proof.log: $(RTL_FILES) $(MUTANT_SCRIPTS) scripts/mutant_ready.sv scripts/mutant_ready.tcl FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	export RTL_FILES="$(RTL_FILES)" MACRO_LIBS="$(MUTANT_LIBS)" CELL_MODEL="$(MUTANT_MODEL)" \
		CUT_UNITS="$(filter-out tpe_sequencer,$(MUTANT_UNITS))"; \
	RTL_DIR=$(MUTANT_READY_RTL) NAME=ready OUT=$(@D)/ready.il yosys -q -l $(@D)/cut.log -c scripts/mutant_cut.tcl > /dev/null
	DESIGN=$(@D)/ready.il INPUT_RULES=scripts/mutant_inputs.sv READY_EDGES=$(MUTANT_READY_EDGES) \
		OUT=$(@D)/ready.aig yosys -q -l $(@D)/ready.log -c scripts/mutant_ready.tcl > /dev/null
	timeout $$(($(MUTANT_READY_WALL) + 60)) yosys-abc -c "$(call MUTANT_READY_PROVE,$(@D)/ready.aig,$(@D)/ready.aiw)" \
		> $@.run 2>&1; echo "exit $$?" >> $@.run
	mv $@.run $@

mutant-ready: $(MUTANT_READY_DIR)/proof.log
	@line=$$(grep -E '^Property proved|^Output .* was asserted|Reached timeout' $< | tail -1); \
	if grep -q '^Property proved' $<; then \
		echo "core ready rule: proved ($$line)"; \
	else \
		echo "core ready rule: FAIL, $${line:-no verdict, $$(tail -1 $<)}"; exit 1; \
	fi

mutant-proofs: mutant-ready $(foreach case,$(MUTANT_CASES),$(MUTANT_DIR)/$(case)/proof.log)
	@status=0; for case in $(MUTANT_CASES); do \
		log=$(MUTANT_DIR)/$$case/proof.log; \
		line=$$(grep -E '^Networks are|^Output .* was asserted|Property proved' $$log | tail -1); \
		reach=$(MUTANT_DIR)/$$case/reach.log; \
		if echo " $(MUTANT_RULED) " | grep -q " $$case " && ! grep -qs 'was asserted' $$reach; then \
			echo "$$case: FAIL, the input rules reach no acknowledged read in $(MUTANT_REACH_STEPS) steps"; status=1; \
		elif grep -q '^Networks are equivalent' $$log; then \
			echo "$$case: equivalent ($$line)"; \
		else \
			echo "$$case: FAIL, $${line:-no verdict, $$(tail -1 $$log)}"; status=1; \
		fi; \
	done; exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# Every stage from the committed files, then the sign-off command at the
# release bars of each grade, then the project's own checks once on the
# layout, with the power goals judged on each grade's own run. The figures
# of a release are recorded first by runs of their own (make
# signoff-record), because the sign-off command records only in a run that
# is neither a release nor CI; their power split gives the power goals.
#
# A whole run takes about 50 minutes and up to 36 GB, so the configurations
# run one after the other and never side by side.
SIGNOFF_RUNS   := $(TOP) $(TOP)_1000
SIGNOFF_CONFIG  = signoff/$(1).toml

# The sign-off runs stand on a recipe line without $(MAKE), so that make -n
# only prints them. Each run's exit status goes to the verdicts file, which
# is judged after the project's own checks.
.PHONY: signoff signoff-record own-checks power-goals-runs lef-pins
signoff: all
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/verdicts
	@for run in $(SIGNOFF_RUNS); do \
		echo "signoff: $$run"; \
		signoff run $(call SIGNOFF_CONFIG,$$run) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$run \
			> $(BUILD)/signoff/$$run.log 2>&1; \
		echo "$$run $$?" >> $(BUILD)/signoff/verdicts; \
		tail -3 $(BUILD)/signoff/$$run.log; \
	done
	$(MAKE) own-checks
	@! grep -v ' 0$$' $(BUILD)/signoff/verdicts || { echo "signoff: not every configuration passed"; exit 1; }

own-checks:
	$(MAKE) checks hold-classes scan-shift xprop gate-reset enable-duty power-goals-runs bus-plan \
		integration-tables abstract-probe abstract-route lef-pins base-check

# Each grade's power split in a folder of its own. The goals take the grade
# from the run's core period.
power-goals-runs:
	@status=0; for run in $(SIGNOFF_RUNS); do \
		$(MAKE) power-goals POWER_RUN=$(BUILD)/signoff/$$run POWER_DIR=$(BUILD)/power_groups/$$run || status=1; \
	done; exit $$status

# The release keeps the pins of release 1.0.1, shape by shape.
lef-pins: $(BUILD)/handoff/$(TOP).lef
	python3 scripts/compare_lef_pins.py tests/fixtures/tpe_101_pins.lef $(BUILD)/handoff/$(TOP).lef

RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions,goals

# One record run a grade, each writing the rows of its own name into
# runs/signoff.csv.
signoff-record: all
	mkdir -p $(BUILD)/signoff
	@status=0; for run in $(SIGNOFF_RUNS); do \
		echo "signoff-record: $$run"; \
		signoff run $(call SIGNOFF_CONFIG,$$run) --record --only $(RECORD_CHECKS) -j $(SIGNOFF_JOBS) \
			--out $(BUILD)/signoff/$${run}_record > $(BUILD)/signoff/$${run}_record.log 2>&1 || status=1; \
		tail -3 $(BUILD)/signoff/$${run}_record.log; \
	done; exit $$status

# ============================================================================
# Base-layer digest
# ============================================================================

# Every instance of the signed-off final DEF with its master, origin,
# orientation and placement status. A metal-only release runs base-check on
# its start before its ECO stage, so that the metal change is made on the
# base layers that were signed off. BASE_DEF may name another build's DEF.
BASE_DEF      ?= $(BUILD)/final/$(TOP).def
BASE_DIGEST   ?= signoff/base_layers.tsv.gz
BASE_DIR      ?= $(BUILD)/base_digest
BASE_CASE     := tests/cases/base_tiny.def
BASE_CASE_DIR := $(BUILD)/base_case

.PHONY: base-digest base-check base-check-bad test-base-digest
base-digest:
	python3 scripts/base_digest.py write --def $(BASE_DEF) --digest $(BASE_DIGEST)

base-check:
	python3 scripts/base_digest.py check --def $(BASE_DEF) --digest $(BASE_DIGEST)

# A copy of BASE_DEF with its first placed standard cell, other than fill,
# decap and tap cells, moved right by one site of its row. The check must
# fail on that cell alone, as moved.
base-check-bad:
	@mkdir -p $(BASE_DIR)
	awk -v cell_file=$(BASE_DIR)/moved_cell.txt ' \
		$$1 == "ROW" && !site { for (i = 1; i < NF; i++) if ($$i == "STEP") site = $$(i + 1) } \
		$$1 == "COMPONENTS" { inside = 1 } \
		$$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
		inside && !done && site && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { \
			for (i = 4; i < NF - 4; i++) if ($$i == "PLACED" && $$(i + 1) == "(") { \
				sub("PLACED \\( " $$(i + 2) " " $$(i + 3) " \\)", "PLACED ( " $$(i + 2) + site " " $$(i + 3) " )"); \
				print $$2 > cell_file; done = 1; break \
			} \
		} \
		{ print } \
		END { if (!done) exit 1 }' $(BASE_DEF) > $(BASE_DIR)/moved.def \
		|| { echo "base-check-bad: FAIL, no placed standard cell or row site in $(BASE_DEF)"; exit 1; }
	@cell=$$(cat $(BASE_DIR)/moved_cell.txt); echo "base-check-bad: $$cell moved by one site"; \
	python3 scripts/base_digest.py check --def $(BASE_DIR)/moved.def --digest $(BASE_DIGEST) > $(BASE_DIR)/moved.log; \
	status=$$?; cat $(BASE_DIR)/moved.log; \
	if [ $$status -eq 1 ] && grep -qF "moved: $$cell " $(BASE_DIR)/moved.log \
		&& grep -q 'FAIL, 1 difference in 1 instance$$' $(BASE_DIR)/moved.log; then \
		echo "base-check-bad: PASS, the check rejects the copy for $$cell moved"; \
	else \
		echo "base-check-bad: FAIL, the check did not reject the copy for $$cell moved alone"; exit 1; \
	fi

# The check in case $(1), of the DEF $(2) against the digest $(3), must exit
# with status $(4) and print $(5).
define base_rejects
	@python3 scripts/base_digest.py check --def $(2) --digest $(3) > $(BASE_CASE_DIR)/$(1).log; \
	status=$$?; cat $(BASE_CASE_DIR)/$(1).log; \
	if [ $$status -eq $(4) ] && grep -qF '$(5)' $(BASE_CASE_DIR)/$(1).log; then \
		echo "test-base-digest: $(1) rejected"; \
	else \
		echo "test-base-digest: FAIL, $(1) not rejected with $(5)"; exit 1; \
	fi
endef

# The tiny case's digest, its check, and copies with one instance moved by
# one site, one given another master and one removed, then an edited and a
# missing digest.
test-base-digest:
	@rm -rf $(BASE_CASE_DIR)
	@mkdir -p $(BASE_CASE_DIR)
	python3 scripts/base_digest.py write --def $(BASE_CASE) --digest $(BASE_CASE_DIR)/tiny.tsv.gz
	python3 scripts/base_digest.py check --def $(BASE_CASE) --digest $(BASE_CASE_DIR)/tiny.tsv.gz

	sed 's/( 3348 2430 ) FS/( 3402 2430 ) FS/' $(BASE_CASE) > $(BASE_CASE_DIR)/moved.def
	$(call base_rejects,moved,$(BASE_CASE_DIR)/moved.def,$(BASE_CASE_DIR)/tiny.tsv.gz,1,moved: _042_ NAND2xp5_ASAP7_75t_R ( 3348 2430 ) to ( 3402 2430 ))
	sed 's/_042_ NAND2xp5_ASAP7_75t_R/_042_ NAND2xp67_ASAP7_75t_R/' $(BASE_CASE) > $(BASE_CASE_DIR)/remastered.def
	$(call base_rejects,remastered,$(BASE_CASE_DIR)/remastered.def,$(BASE_CASE_DIR)/tiny.tsv.gz,1,master changed: _042_ NAND2xp5_ASAP7_75t_R to NAND2xp67_ASAP7_75t_R)
	sed -e '/ FILLER_0_22 /d' -e 's/^COMPONENTS 7 ;/COMPONENTS 6 ;/' $(BASE_CASE) > $(BASE_CASE_DIR)/removed.def
	$(call base_rejects,removed,$(BASE_CASE_DIR)/removed.def,$(BASE_CASE_DIR)/tiny.tsv.gz,1,missing: FILLER_0_22 FILLER_ASAP7_75t_L)

	zcat $(BASE_CASE_DIR)/tiny.tsv.gz | sed 's/^_042_\tNAND2xp5_ASAP7_75t_R\t3348/_042_\tNAND2xp5_ASAP7_75t_R\t3402/' \
		> $(BASE_CASE_DIR)/edited.tsv
	$(call base_rejects,edited,$(BASE_CASE),$(BASE_CASE_DIR)/edited.tsv,2,checksum mismatch)
	$(call base_rejects,absent,$(BASE_CASE),$(BASE_CASE_DIR)/absent.tsv.gz,2,No such file)
	@echo "test-base-digest: PASS"
