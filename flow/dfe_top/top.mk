# dfe_top: synthesis with the lane as a black box, lane abstract, floorplan and placement

.PHONY: synth-top abstract-lane floorplan-top gpl-top place-top check-top early-top

TOP_SYNTH := $(BUILD)/synth/dfe_top
TOP_BUILD := $(BUILD)/dfe_top
TOP_FILES := rtl/files_top.f
TOP_FLOW := flow/common.tcl flow/dfe_top/setup.tcl
SRAM_LIB := $(ASAP7_LIB)/fakeram_256x64.lib

# The placed lane stands in for the hardened one until the lane is routed.
LANE_VIEW := $(TOP_BUILD)/lane
LANE_LIBS := $(foreach corner,SS TT FF,$(LANE_VIEW)/dfe_lane_$(corner).lib)
LANE_ABSTRACT_DB ?= $(BUILD)/dfe_lane/3_place.odb
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_SYNTH)/netlist.v FLOW_HOME=$(FLOW_HOME) \
	LANE_LEF=$(LANE_VIEW)/dfe_lane.lef LANE_LIB=$(LANE_VIEW)/dfe_lane_SS.lib

synth-top: $(TOP_SYNTH)/netlist.v
abstract-lane: $(LANE_VIEW)/dfe_lane.lef $(LANE_LIBS)
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
gpl-top: $(TOP_BUILD)/2_global_place.odb
place-top: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png

# synthesis
$(TOP_SYNTH)/inputs: FORCE
	$(call stamp,$(TOP_FILES) $(call rtl_sources,$(TOP_FILES)) constraints/dfe_top.func.sdc $(SYNTH_SOURCES),$(SYNTH_VTS) dfe_lane)

$(TOP_SYNTH)/netlist.v: export SYNTH_BLACKBOXES = dfe_lane
$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs
	$(call synthesize,dfe_top,$(TOP_FILES),$(TOP_SYNTH),$(SRAM_LIB))

# lane abstract
# Each corner's view is written in a session of its own, and the slow one also writes the LEF.
lane_abstract = LANE_DB=$(LANE_ABSTRACT_DB) LANE_CORNER=$(1) LANE_LIB=$(LANE_VIEW)/dfe_lane_$(1).lib \
	LANE_VIEW_SDC=$(LANE_VIEW)/dfe_lane_$(1).sdc FLOW_HOME=$(FLOW_HOME) $(2) \
	$(call layout,flow/dfe_top/abstract.tcl,$(LANE_VIEW)/abstract_$(1).log)

$(LANE_VIEW)/inputs: $(LANE_ABSTRACT_DB) FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc flow/common.tcl flow/dfe_top/abstract.tcl)

$(LANE_VIEW)/dfe_lane_SS.lib $(LANE_VIEW)/dfe_lane.lef &: $(LANE_VIEW)/inputs
	$(call lane_abstract,SS,LANE_LEF=$(LANE_VIEW)/dfe_lane.lef)

$(LANE_VIEW)/dfe_lane_%.lib: $(LANE_VIEW)/inputs
	$(call lane_abstract,$*)

# floorplan, power grid and pins
$(TOP_BUILD)/1_floorplan.inputs: $(TOP_SYNTH)/netlist.v $(LANE_VIEW)/dfe_lane.lef FORCE
	$(call stamp,$(TOP_SYNTH)/netlist.v $(LANE_VIEW)/dfe_lane.lef $(LANE_VIEW)/dfe_lane_SS.lib constraints/dfe_top.func.sdc $(TOP_FLOW) flow/dfe_top/floorplan.tcl flow/dfe_top/pdn.tcl)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

# placement
$(TOP_BUILD)/2_global_place.inputs: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$< constraints/dfe_top.func.sdc $(TOP_FLOW) flow/dfe_top/global_place.tcl)

$(TOP_BUILD)/2_global_place.odb: $(TOP_BUILD)/2_global_place.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/global_place.tcl,$(TOP_BUILD)/2_global_place.log)

$(TOP_BUILD)/3_place.inputs: $(TOP_BUILD)/2_global_place.odb FORCE
	$(call stamp,$< constraints/dfe_top.func.sdc $(TOP_FLOW) flow/dfe_top/place.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/place.tcl,$(TOP_BUILD)/3_place.log)

# The cells show only at full resolution, so the picture is drawn there and then reduced to
# a palette of 16 colors, which keeps it small enough for the README.
$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/dfe_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_FILE=$(TOP_BUILD)/3_place.full.png \
		FLOW_HOME=$(FLOW_HOME) LANE_LEF=$(LANE_VIEW)/dfe_lane.lef \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/dfe_top/picture.tcl > $(TOP_BUILD)/3_place.picture.log 2>&1
	magick $(TOP_BUILD)/3_place.full.png -colors 16 -strip PNG8:$@

# constraints against the locked limits, on the placed design
early-top: $(TOP_BUILD)/3_place.odb $(LANE_LIBS)
	signoff run signoff/dfe_top.toml -j $(THREADS) --early $(TOP_BUILD)/3_place.def --out $(TOP_BUILD)/early

# floorplan and scan targets, on the placed design
check-top: $(TOP_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level dfe_top --def $(TOP_BUILD)/3_place.def \
		--settings flow/dfe_top/setup.tcl --files $(TOP_FILES) \
		--lef $(ASAP7)/lef/fakeram_256x64.lef --lef $(LANE_VIEW)/dfe_lane.lef
