# dfe_top: synthesis with the lane as a black box, lane abstract, floorplan and placement

.PHONY: synth-top abstract-lane floorplan-top gpl-top place-top check-top early-top

TOP_SYNTH := $(BUILD)/synth/dfe_top
TOP_BUILD := $(BUILD)/dfe_top
TOP_FILES := rtl/files_top.f
TOP_FLOW := flow/common.tcl flow/scan.tcl flow/dfe_top/setup.tcl
SRAM_LIB := $(ASAP7_LIB)/fakeram_256x64.lib

# lane views
# The routed lane's views, written by the lane's own flow, replace the placed
# lane's abstract as soon as they exist. They are read as plain files, so a
# top target never starts the lane's flow, and their hashes go into the stamps.
LANE_ABSTRACT := $(TOP_BUILD)/lane
LANE_ROUTED := $(BUILD)/dfe_lane/views
LANE_VIEW := $(if $(wildcard $(LANE_ROUTED)/dfe_lane.lef),$(LANE_ROUTED),$(LANE_ABSTRACT))
LANE_FILES_OF = $(1)/dfe_lane.lef $(foreach corner,SS TT FF,$(1)/dfe_lane_$(corner).lib)
LANE_LIBS := $(foreach corner,SS TT FF,$(LANE_ABSTRACT)/dfe_lane_$(corner).lib)
LANE_PREREQUISITES := $(if $(filter $(LANE_ABSTRACT),$(LANE_VIEW)),$(call LANE_FILES_OF,$(LANE_ABSTRACT)))
LANE_ABSTRACT_DB ?= $(BUILD)/dfe_lane/3_place.odb
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_SYNTH)/netlist.v TOP_FILES=$(TOP_FILES) FLOW_HOME=$(FLOW_HOME) \
	LANE_LEF=$(LANE_VIEW)/dfe_lane.lef LANE_LIB=$(LANE_VIEW)/dfe_lane_SS.lib LANE_VIEW=$(LANE_VIEW)

synth-top: $(TOP_SYNTH)/netlist.v
abstract-lane: $(LANE_ABSTRACT)/dfe_lane.lef $(LANE_LIBS)
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
gpl-top: $(TOP_BUILD)/2_global_place.odb
place-top: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png

# synthesis
# HB cells are kept for hold repair in the layout, so synthesis does
# without them too.
TOP_SYNTH_DONT_USE := HB*

$(TOP_SYNTH)/inputs: FORCE
	$(call stamp,$(TOP_FILES) $(call rtl_sources,$(TOP_FILES)) constraints/dfe_top.func.sdc $(SYNTH_SOURCES),$(SYNTH_VTS) dfe_lane $(TOP_SYNTH_DONT_USE))

$(TOP_SYNTH)/netlist.v: export SYNTH_BLACKBOXES = dfe_lane
$(TOP_SYNTH)/netlist.v: export SYNTH_DONT_USE = $(TOP_SYNTH_DONT_USE)
$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs
	$(call synthesize,dfe_top,$(TOP_FILES),$(TOP_SYNTH),$(SRAM_LIB))

# lane abstract
# Once the lane is routed, its views are copied to where the placed lane's
# abstract would stand, which is where sign-off reads them. Otherwise each
# corner's view of the placed lane is written in a session of its own, and
# the slow one also writes the LEF.
ifeq ($(LANE_VIEW),$(LANE_ROUTED))
$(LANE_ABSTRACT)/routed.inputs: FORCE
	$(call stamp,$(call LANE_FILES_OF,$(LANE_ROUTED)))

$(LANE_ABSTRACT)/dfe_lane.lef $(LANE_LIBS) &: $(LANE_ABSTRACT)/routed.inputs
	cp $(call LANE_FILES_OF,$(LANE_ROUTED)) $(LANE_ABSTRACT)/
else
lane_abstract = LANE_DB=$(LANE_ABSTRACT_DB) LANE_CORNER=$(1) LANE_LIB=$(LANE_ABSTRACT)/dfe_lane_$(1).lib \
	LANE_VIEW_SDC=$(LANE_ABSTRACT)/dfe_lane_$(1).sdc FLOW_HOME=$(FLOW_HOME) $(2) \
	$(call layout,flow/dfe_top/abstract.tcl,$(LANE_ABSTRACT)/abstract_$(1).log)

$(LANE_ABSTRACT)/inputs: $(LANE_ABSTRACT_DB) FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc flow/common.tcl flow/dfe_top/abstract.tcl)

$(LANE_ABSTRACT)/dfe_lane_SS.lib $(LANE_ABSTRACT)/dfe_lane.lef &: $(LANE_ABSTRACT)/inputs
	$(call lane_abstract,SS,LANE_LEF=$(LANE_ABSTRACT)/dfe_lane.lef)

$(LANE_ABSTRACT)/dfe_lane_%.lib: $(LANE_ABSTRACT)/inputs
	$(call lane_abstract,$*)
endif

# floorplan, power grid and pins
$(TOP_BUILD)/1_floorplan.inputs: $(TOP_SYNTH)/netlist.v $(LANE_PREREQUISITES) FORCE
	$(call stamp,$(TOP_SYNTH)/netlist.v $(call LANE_FILES_OF,$(LANE_VIEW)) $(TOP_FILES) constraints/dfe_top.func.sdc $(TOP_FLOW) flow/dfe_top/floorplan.tcl flow/dfe_top/pdn.tcl)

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

# The routed view for the README, at a width that reads on a page
picture-top: $(TOP_BUILD)/final.png
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/dfe_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_FILE=$(TOP_BUILD)/final.full.png \
		FLOW_HOME=$(FLOW_HOME) LANE_LEF=$(LANE_VIEW)/dfe_lane.lef \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/dfe_top/picture.tcl > $(TOP_BUILD)/final.picture.log 2>&1
	magick $(TOP_BUILD)/final.full.png -resize 900x -colors 32 -strip PNG8:$@

.PHONY: picture-top

# constraints against the locked limits, on the placed design
early-top: $(TOP_BUILD)/3_place.odb
	signoff run signoff/dfe_top.toml -j $(THREADS) --early $(TOP_BUILD)/3_place.def --out $(TOP_BUILD)/early

# floorplan and scan targets, on the placed design
check-top: $(TOP_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level dfe_top --def $(TOP_BUILD)/3_place.def \
		--settings flow/dfe_top/setup.tcl --files $(TOP_FILES) \
		--lef $(ASAP7)/lef/fakeram_256x64.lef --lef $(LANE_VIEW)/dfe_lane.lef

# Clock trees, routing, finish and GDS. Each stage restarts from the
# database of the one before.
.PHONY: cts-top route-top finish-top gds-top signoff-top slack-top

TOP_LATE_FLOW := $(TOP_FLOW) flow/dfe_top/backend.tcl constraints/dfe_top.shift.sdc
TOP_LANE_VIEWS = $(call LANE_FILES_OF,$(LANE_VIEW))

cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
finish-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/4_cts.inputs: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$< $(TOP_LANE_VIEWS) constraints/dfe_top.func.sdc $(TOP_LATE_FLOW) flow/dfe_top/clock.tcl)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/clock.tcl,$(TOP_BUILD)/4_cts.log)

$(TOP_BUILD)/5_route.inputs: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$< constraints/dfe_top.func.sdc $(TOP_LATE_FLOW) flow/dfe_top/route.tcl)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/route.tcl,$(TOP_BUILD)/5_route.log)

$(TOP_BUILD)/6_eco.inputs: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$< constraints/dfe_top.func.sdc $(TOP_LATE_FLOW) flow/dfe_top/eco.tcl tools/layout_hooks.tcl)

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/eco.tcl,$(TOP_BUILD)/6_eco.log)

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/6_eco.odb FORCE
	$(call stamp,$< constraints/dfe_top.func.sdc $(TOP_LATE_FLOW) flow/dfe_top/finish.tcl)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/final.inputs
	$(TOP_ENV) $(call layout,flow/dfe_top/finish.tcl,$(TOP_BUILD)/final.log)

# The lanes come from the routed lane's GDS, read as a plain file so that the
# lane's flow is not started from here. The SRAMs have no layout in the kit,
# so they stay as their LEF's pins and obstructions.
LANE_GDS := $(BUILD)/dfe_lane/final.gds

$(TOP_BUILD)/final.gds.inputs: $(TOP_BUILD)/final.def FORCE
	$(call stamp,$< $(LANE_GDS) $(LANE_VIEW)/dfe_lane.lef flow/dfe_top/merge_gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.gds.inputs
	$(PYTHON) flow/dfe_top/merge_gds.py --def $(TOP_BUILD)/final.def --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
		--lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(ASAP7)/lef/fakeram_256x64.lef --lef $(LANE_VIEW)/dfe_lane.lef \
		--gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
		--block $(LANE_GDS) --layers $(ASAP7)/KLayout/asap7.lyt --out $@ \
		> $(TOP_BUILD)/final.gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final.gds.log; exit 1; }

# The whole sign-off of the routed top, which runs alone, and its slack and
# electrical checks between layouts
signoff-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(LANE_ABSTRACT)/dfe_lane.lef $(LANE_LIBS)
	signoff run signoff/dfe_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top_full

slack-top: $(TOP_BUILD)/final.def $(LANE_ABSTRACT)/dfe_lane.lef $(LANE_LIBS)
	signoff run signoff/dfe_top.toml -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/top_slack

# The bumps that sign-off takes as power.sources, written by the grid step.
# The copy in signoff/ is committed, because the configuration includes it.
bumps-top: $(TOP_BUILD)/1_floorplan.odb
	{ echo "# dfe_top bumps from the power grid, written by make bumps-top"; cat $(TOP_BUILD)/bumps.toml; } \
		> signoff/dfe_top.bumps.toml

.PHONY: bumps-top

# The routed skew schedule in doc/, from the figures of the top's own clock
# check, which must have run on the routed top named by RUN.
skew-schedule:
	@test -n "$(RUN)" || { echo "skew-schedule: give the run, RUN=Tn"; exit 1; }
	$(PYTHON) scripts/skew_schedule.py --figures $(BUILD)/checks/clock_top/figures.json --run $(RUN) \
		--out doc/skew_schedule.rst

.PHONY: skew-schedule
