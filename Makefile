# hanksite-dfe build

BUILD := build
THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

include tools/tools.mk
-include flow/dfe_top/top.mk

.PHONY: synth-lane floorplan-lane gpl-lane place-lane check-lane FORCE
FORCE:

# A stamp holds the hash of a stage's inputs and settings. It is rewritten
# only when these change, so stages follow content rather than file dates.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

rtl_sources = $(shell sed -e 's://.*::' $(1) 2>/dev/null)

# Lane partition. MASK_TAPS builds a variant in its own folders.
MASK_TAPS ?=
LANE_TAG := dfe_lane$(if $(MASK_TAPS),_taps$(MASK_TAPS))
LANE_SYNTH := $(BUILD)/synth/$(LANE_TAG)
LANE_BUILD := $(BUILD)/$(LANE_TAG)
LANE_DEFINES := $(if $(MASK_TAPS),DFE_MASK_TAPS=$(MASK_TAPS))
LANE_FILES := rtl/files_lane.f
LANE_FLOW := flow/common.tcl flow/scan.tcl flow/dfe_lane/setup.tcl
LANE_ENV := LANE_BUILD=$(LANE_BUILD) LANE_NETLIST=$(LANE_SYNTH)/netlist.v \
	LANE_FILES=$(LANE_FILES) FLOW_HOME=$(FLOW_HOME)

synth-lane: $(LANE_SYNTH)/netlist.v
floorplan-lane: $(LANE_BUILD)/1_floorplan.odb
gpl-lane: $(LANE_BUILD)/2_global_place.odb
place-lane: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/3_place.png

$(LANE_SYNTH)/inputs: FORCE
	$(call stamp,$(LANE_FILES) $(call rtl_sources,$(LANE_FILES)) constraints/dfe_lane.func.sdc $(SYNTH_SOURCES),$(SYNTH_VTS) $(LANE_DEFINES))

$(LANE_SYNTH)/netlist.v: $(LANE_SYNTH)/inputs
	$(call synthesize,dfe_lane,$(LANE_FILES),$(LANE_SYNTH),,$(LANE_DEFINES))

$(LANE_BUILD)/1_floorplan.inputs: $(LANE_SYNTH)/netlist.v FORCE
	$(call stamp,$< $(LANE_FILES) constraints/dfe_lane.func.sdc $(LANE_FLOW) flow/dfe_lane/floorplan.tcl)

$(LANE_BUILD)/1_floorplan.odb: $(LANE_BUILD)/1_floorplan.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/floorplan.tcl,$(LANE_BUILD)/1_floorplan.log)

$(LANE_BUILD)/2_global_place.inputs: $(LANE_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc $(LANE_FLOW) flow/dfe_lane/global_place.tcl)

$(LANE_BUILD)/2_global_place.odb: $(LANE_BUILD)/2_global_place.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/global_place.tcl,$(LANE_BUILD)/2_global_place.log)

$(LANE_BUILD)/3_place.inputs: $(LANE_BUILD)/2_global_place.odb FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc $(LANE_FLOW) flow/dfe_lane/place.tcl)

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_place.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/place.tcl,$(LANE_BUILD)/3_place.log)

$(LANE_BUILD)/3_place.png: $(LANE_BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_BUILD)/3_place.def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(LANE_BUILD)/3_place.picture.log 2>&1

check-lane: $(LANE_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level dfe_lane --def $(LANE_BUILD)/3_place.def \
		--settings flow/dfe_lane/setup.tcl --files $(LANE_FILES)

# Equivalence of the lane's placed netlist with its RTL
equiv-lane: $(LANE_BUILD)/2_global_place.odb
	tools/equiv.sh dfe_lane $(LANE_SYNTH) $(LANE_BUILD)/2_global_place.v $(BUILD)/equiv/$(LANE_TAG) $(THREADS)

# Constraints of each level against the locked limits, before routing
early-lane: $(LANE_BUILD)/2_global_place.odb
	signoff run signoff/dfe_lane.toml --early $(LANE_BUILD)/2_global_place.def --out $(BUILD)/signoff/early_lane

early-top-synth: $(BUILD)/synth/dfe_top/netlist.v
	signoff run signoff/dfe_top.toml --early $(BUILD)/synth/dfe_top/netlist.v --out $(BUILD)/signoff/early_top

# Floorplan and scan targets on the lane's globally placed design
check-lane-gpl: $(LANE_BUILD)/2_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level dfe_lane --def $(LANE_BUILD)/2_global_place.def \
		--settings flow/dfe_lane/setup.tcl --files $(LANE_FILES)

# Reference model: self-check, and the generated tables and vectors as committed
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- rtl/dfe_tables_pkg.sv tests/cases

# RTL, testbench and mutants of both levels
function-top:
	signoff run signoff/dfe_top.toml --only lock,design,bench --out $(BUILD)/signoff/function_top

function-lane:
	signoff run signoff/dfe_lane.toml --only lock,design,bench --out $(BUILD)/signoff/function_lane

# Every landing: sources, bench, the lane through global placement with its equivalence,
# the top's synthesis, and the early constraint checks of both levels
ci: tools-check model-check function-top function-lane gpl-lane equiv-lane check-lane-gpl early-lane early-top-synth

.PHONY: equiv-lane early-lane early-top-synth check-lane-gpl model-check function-top function-lane ci
