# hanksite-dfe build

BUILD := build
THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3
# Extra options for the whole sign-off runs, such as --record to write the
# run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

include tools/tools.mk
-include flow/dfe_top/top.mk
include tools/checks.mk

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

# Clock trees, routing, finish and views. Each stage restarts from the
# database of the one before.
LANE_LATE_FLOW := $(LANE_FLOW) flow/dfe_lane/backend.tcl
LANE_CORNERS := SS TT FF
LANE_VIEWS := $(LANE_BUILD)/views

cts-lane: $(LANE_BUILD)/4_cts.odb
route-lane: $(LANE_BUILD)/5_route.odb
finish-lane: $(LANE_BUILD)/final.odb
gds-lane: $(LANE_BUILD)/final.gds
views-lane: $(LANE_VIEWS)/dfe_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/dfe_lane_$(corner).lib)

$(LANE_BUILD)/4_cts.inputs: $(LANE_BUILD)/3_place.odb FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc $(LANE_LATE_FLOW) flow/dfe_lane/clock.tcl)

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/4_cts.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/clock.tcl,$(LANE_BUILD)/4_cts.log)

$(LANE_BUILD)/5_route.inputs: $(LANE_BUILD)/4_cts.odb FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc $(LANE_LATE_FLOW) flow/dfe_lane/route.tcl)

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/5_route.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/route.tcl,$(LANE_BUILD)/5_route.log)

$(LANE_BUILD)/6_eco.inputs: $(LANE_BUILD)/5_route.odb FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc $(LANE_LATE_FLOW) flow/dfe_lane/eco.tcl)

$(LANE_BUILD)/6_eco.odb: $(LANE_BUILD)/6_eco.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/eco.tcl,$(LANE_BUILD)/6_eco.log)

$(LANE_BUILD)/final.inputs: $(LANE_BUILD)/6_eco.odb FORCE
	$(call stamp,$< constraints/dfe_lane.func.sdc $(LANE_LATE_FLOW) flow/dfe_lane/finish.tcl)

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v &: $(LANE_BUILD)/final.inputs
	$(LANE_ENV) $(call layout,flow/dfe_lane/finish.tcl,$(LANE_BUILD)/final.log)

# The cells' layouts are the kit's, merged by KLayout in the platform's layer map.
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/dfe_lane/merge_gds.py
	$(PYTHON) flow/dfe_lane/merge_gds.py --def $< --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
		--lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
		--layers $(ASAP7)/KLayout/asap7.lyt --out $@ > $(LANE_BUILD)/final.gds.log 2>&1 \
		|| { tail -n 20 $(LANE_BUILD)/final.gds.log; exit 1; }

# Each corner's view is written in a session of its own, and the slow one
# also writes the abstract.
# $(call lane_view,CORNER,FOLDER,MORE_SETTINGS)
lane_view = LANE_VIEW_CORNER=$(1) LANE_VIEWS=$(2) $(3) $(LANE_ENV) \
	$(call layout,flow/dfe_lane/views.tcl,$(2)/view_$(1).log)
LANE_VIEW_SOURCES := constraints/dfe_lane.func.sdc $(LANE_LATE_FLOW) flow/dfe_lane/views.tcl

$(LANE_VIEWS)/inputs: $(LANE_BUILD)/final.odb FORCE
	$(call stamp,$< $(LANE_VIEW_SOURCES))

$(LANE_VIEWS)/dfe_lane_SS.lib $(LANE_VIEWS)/dfe_lane.lef &: $(LANE_VIEWS)/inputs
	$(call lane_view,SS,$(LANE_VIEWS),LANE_LEF=$(LANE_VIEWS)/dfe_lane.lef)

$(LANE_VIEWS)/dfe_lane_TT.lib: $(LANE_VIEWS)/inputs
	$(call lane_view,TT,$(LANE_VIEWS))

$(LANE_VIEWS)/dfe_lane_FF.lib: $(LANE_VIEWS)/inputs
	$(call lane_view,FF,$(LANE_VIEWS))

# The whole sign-off of the routed lane. It takes long, so it runs alone.
signoff-lane: $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds
	signoff run signoff/dfe_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lane_full

# Slack and electrical checks alone, between layouts
slack-lane: $(LANE_BUILD)/final.def
	signoff run signoff/dfe_lane.toml --only slack,electrical --out $(BUILD)/signoff/lane_slack

.PHONY: cts-lane route-lane finish-lane gds-lane views-lane signoff-lane slack-lane

check-lane: $(LANE_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level dfe_lane --def $(LANE_BUILD)/3_place.def \
		--settings flow/dfe_lane/setup.tcl --files $(LANE_FILES)

# Equivalence of the lane's placed netlist with its RTL
equiv-lane: $(LANE_BUILD)/2_global_place.odb
	tools/equiv.sh dfe_lane $(LANE_SYNTH) $(LANE_BUILD)/2_global_place.v $(BUILD)/equiv/$(LANE_TAG) $(THREADS)

# Constraints of each level against the locked limits, before routing
early-lane: $(LANE_BUILD)/2_global_place.odb
	signoff run signoff/dfe_lane.toml -j $(THREADS) --early $(LANE_BUILD)/2_global_place.def --out $(BUILD)/signoff/early_lane

early-top-synth: $(BUILD)/synth/dfe_top/netlist.v
	signoff run signoff/dfe_top.toml -j $(THREADS) --early $(BUILD)/synth/dfe_top/netlist.v --out $(BUILD)/signoff/early_top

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

# RTL, testbench, mutants and coverage of both levels
function-top:
	signoff run signoff/dfe_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_top

function-lane:
	signoff run signoff/dfe_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_lane

# Every landing. The function checks of the two levels take most of the
# time, so they run beside the rest of CI, each with its own share of
# CI_CORES: half for the top, three eighths for the lane, and what is left
# (at least one) for the flow part, which runs its steps one after another.
# Every part runs to its end even when another fails. Each writes its own
# log under build/ci, which is printed when the part ends.
CI_CORES ?= 8
CI_TOP_JOBS := $(shell expr $(CI_CORES) / 2 \| 1)
CI_LANE_JOBS := $(shell expr $(CI_CORES) \* 3 / 8 \| 1)
CI_FLOW_THREADS := $(shell expr $(CI_CORES) - $(CI_TOP_JOBS) - $(CI_LANE_JOBS) \| 1)
CI_LOGS := $(BUILD)/ci
CI_PARTS := function-top function-lane flow

# A part runs its targets in a make of its own, one at a time. It is given
# no share of the parts' job slots, only the command line's variables.
# $(call ci_part,NAME,THREADS,TARGETS)
define ci_part
	@start=$$(date +%s); \
	MAKEFLAGS= $(MAKE) --no-print-directory -k $(MAKEOVERRIDES) THREADS=$(2) $(3) > $(CI_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	echo $$result > $(CI_LOGS)/$(1).result; \
	echo "ci part $(1), $(2) threads: $$result after $$(( $$(date +%s) - start )) s"; \
	sed -e 's/^/  /' $(CI_LOGS)/$(1).log; \
	exit $$status
endef

ci-function-top:
	$(call ci_part,function-top,$(CI_TOP_JOBS),function-top check-latency link-repairs)

ci-function-lane:
	$(call ci_part,function-lane,$(CI_LANE_JOBS),function-lane check-mask-taps)

ci-flow:
	$(call ci_part,flow,$(CI_FLOW_THREADS),check-reset-top check-reset-lane check-ring-tags check-ring-tags-faults \
		gpl-lane equiv-lane check-lane-gpl early-lane early-top-synth)

# The model check comes first, because it writes the tables package that
# the function checks read.
ci: tools-check model-check
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci on $(CI_CORES) cores: function-top -j $(CI_TOP_JOBS), function-lane -j $(CI_LANE_JOBS), flow $(CI_FLOW_THREADS) threads"
	@$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) --output-sync=target $(addprefix ci-,$(CI_PARTS)); \
	status=$$?; \
	passed=$$(cat $(CI_LOGS)/*.result 2>/dev/null | grep -c passed); \
	echo "parts: $$passed passed, $$(( $(words $(CI_PARTS)) - passed )) failed"; \
	[ $$status -eq 0 ] && [ $$passed -eq $(words $(CI_PARTS)) ]

.PHONY: equiv-lane early-lane early-top-synth check-lane-gpl model-check function-top function-lane ci \
	$(addprefix ci-,$(CI_PARTS))

# Both levels from the sources to GDS, the sign-off command on each, then the
# project's own checks. The top is laid out in a make of its own once the
# routed lane's views exist, because the top picks those views over the placed
# abstract only when it finds them at start, and that layout runs beside the
# lane's sign-off. The top's run needs the lane's verdict on the same GDS and
# RTL, so it starts after the lane's. The hand-off views are written from the
# routed top before its sign-off run, so that they are the ones that the run
# judges, and the own checks run beside that run. The latency check reads the
# latency run of that sign-off's bench, so it comes last. Every step runs to
# its end, and the target fails if any of them failed.
signoff:
	$(MAKE) gds-lane views-lane
	$(MAKE) -k -j 2 signoff-lane gds-top
	$(MAKE) handoff
	status=0; \
	$(MAKE) -k -j 2 signoff-top checks-layout || status=1; \
	$(MAKE) check-latency CHECK_LATENCY_LOG='$(BUILD)/signoff/top_full/bench/run.test=latency.log' || status=1; \
	exit $$status

.PHONY: signoff

# Hand-off views
# Every view is written from the routed databases and GDS that make gds-lane
# and make gds-top leave in the build folder. Those are read as plain files,
# hashed into the stamps, so that the hand-off never starts the layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := dfe_lane dfe_top
HANDOFF_ABSTRACT := $(HANDOFF)/abstract/dfe_lane.lef $(foreach corner,$(LANE_CORNERS),$(HANDOFF)/abstract/dfe_lane_$(corner).lib)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds \
	$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).lvs.v \
	$(foreach corner,$(LANE_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef) \
	$(foreach mode,func shift,$(HANDOFF)/sdc/$(level).$(mode).sdc)) $(HANDOFF_ABSTRACT)

# $(call handoff_stamp,ROUTED_FILE,SOURCES)
define handoff_stamp
	@test -f $(1) || { echo "handoff: $(1) is missing; make gds-lane gds-top builds it"; exit 1; }
	$(call stamp,$(1) $(2))
endef

.PRECIOUS: $(HANDOFF)/stamps/%.gds.inputs $(HANDOFF)/stamps/%.odb.inputs $(HANDOFF)/stamps/%.def.inputs

$(HANDOFF)/stamps/%.gds.inputs: FORCE
	$(call handoff_stamp,$(BUILD)/$*/final.gds)

$(HANDOFF)/stamps/%.odb.inputs: FORCE
	$(call handoff_stamp,$(BUILD)/$*/final.odb,flow/common.tcl flow/handoff_netlists.tcl)

$(HANDOFF)/stamps/%.def.inputs: FORCE
	$(call handoff_stamp,$(BUILD)/$*/final.def,scripts/write_spef.tcl)

$(HANDOFF)/stamps/dfe_lane.views.inputs: FORCE
	$(call handoff_stamp,$(LANE_BUILD)/final.odb,$(LANE_VIEW_SOURCES))

# GDS as it is
$(HANDOFF)/gds/%.gds: $(HANDOFF)/stamps/%.gds.inputs
	@mkdir -p $(@D)
	cp $(BUILD)/$*/final.gds $@

# netlists with and without the physical cells
define handoff_netlists
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DESIGN=$(1) HANDOFF_DB=$(BUILD)/$(1)/final.odb HANDOFF_NETLISTS=$(HANDOFF)/netlist FLOW_HOME=$(FLOW_HOME) \
		$(call layout,flow/handoff_netlists.tcl,$(HANDOFF)/logs/netlist_$(1).log)
endef

$(HANDOFF)/netlist/dfe_lane.v $(HANDOFF)/netlist/dfe_lane.lvs.v &: $(HANDOFF)/stamps/dfe_lane.odb.inputs
	$(call handoff_netlists,dfe_lane)

$(HANDOFF)/netlist/dfe_top.v $(HANDOFF)/netlist/dfe_top.lvs.v &: $(HANDOFF)/stamps/dfe_top.odb.inputs
	$(call handoff_netlists,dfe_top)

# the lane's abstract, each corner in a session of its own as for views-lane
$(HANDOFF)/abstract/dfe_lane_SS.lib $(HANDOFF)/abstract/dfe_lane.lef &: $(HANDOFF)/stamps/dfe_lane.views.inputs
	@mkdir -p $(HANDOFF)/abstract
	$(call lane_view,SS,$(HANDOFF)/abstract,LANE_LEF=$(HANDOFF)/abstract/dfe_lane.lef)

$(HANDOFF)/abstract/dfe_lane_%.lib: $(HANDOFF)/stamps/dfe_lane.views.inputs
	@mkdir -p $(HANDOFF)/abstract
	$(call lane_view,$*,$(HANDOFF)/abstract)

# Parasitics with the kit's via resistances, extracted from the final DEF.
# The kit has one set of extraction rules, so the three corners of a level
# share one extraction and differ only in the name of the file.
# $(call handoff_spef,LEVEL,LEFS,LIBS)
define handoff_spef
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/logs
	FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(BUILD)/$(1)/final.def SPEF_OUT=$(HANDOFF)/spef/$(1)_SS.spef SPEF_VIA_RESISTANCE=1 \
		SPEF_LEFS="$(2)" SPEF_LIBS="$(3)" $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/write_spef.tcl \
		> $(HANDOFF)/logs/spef_$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/spef_$(1).log; exit 1; }
	cp $(HANDOFF)/spef/$(1)_SS.spef $(HANDOFF)/spef/$(1)_TT.spef
	cp $(HANDOFF)/spef/$(1)_SS.spef $(HANDOFF)/spef/$(1)_FF.spef
endef

$(foreach corner,$(LANE_CORNERS),$(HANDOFF)/spef/dfe_lane_$(corner).spef) &: $(HANDOFF)/stamps/dfe_lane.def.inputs
	$(call handoff_spef,dfe_lane)

HANDOFF_TOP_LEFS := $(ASAP7)/lef/fakeram_256x64.lef $(HANDOFF)/abstract/dfe_lane.lef
HANDOFF_TOP_LIBS := $(SRAM_LIB) $(HANDOFF)/abstract/dfe_lane_SS.lib

$(foreach corner,$(LANE_CORNERS),$(HANDOFF)/spef/dfe_top_$(corner).spef) &: $(HANDOFF)/stamps/dfe_top.def.inputs \
		$(HANDOFF)/abstract/dfe_lane.lef $(HANDOFF)/abstract/dfe_lane_SS.lib
	$(call handoff_spef,dfe_top,$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_LIBS))

# Constraints that stand alone. The project's constraints are run on the
# routed layout in one session per mode and corner, as sign-off times them,
# and each port reference that they find is written in as a register pin.
HANDOFF_SDC_WORK := $(BUILD)/handoff_sdc
HANDOFF_SDC_SOURCES := scripts/handoff_sdc.py scripts/handoff_reference.tcl
HANDOFF_CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# $(call handoff_sdc,LEVEL,MACRO_OPTIONS)
define handoff_sdc
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF)/logs
	$(PYTHON) scripts/handoff_sdc.py --level $(1) --def $(BUILD)/$(1)/final.def \
		--spef $(HANDOFF)/spef/$(1)_@CORNER@.spef $(foreach lef,$(HANDOFF_CELL_LEFS),--lef $(lef)) $(2) \
		--kit $(ASAP7_LIB) --openroad $(OPENROAD) --jobs $(THREADS) --work $(HANDOFF_SDC_WORK)/$(1) \
		--out $(HANDOFF)/sdc > $(HANDOFF)/logs/sdc_$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/sdc_$(1).log; exit 1; }
	@grep reference $(HANDOFF)/logs/sdc_$(1).log
endef

$(HANDOFF)/sdc/dfe_lane.func.sdc $(HANDOFF)/sdc/dfe_lane.shift.sdc &: $(HANDOFF)/stamps/dfe_lane.def.inputs \
		$(foreach corner,$(LANE_CORNERS),$(HANDOFF)/spef/dfe_lane_$(corner).spef) \
		constraints/dfe_lane.func.sdc constraints/dfe_lane.shift.sdc $(HANDOFF_SDC_SOURCES)
	$(call handoff_sdc,dfe_lane)

$(HANDOFF)/sdc/dfe_top.func.sdc $(HANDOFF)/sdc/dfe_top.shift.sdc &: $(HANDOFF)/stamps/dfe_top.def.inputs \
		$(foreach corner,$(LANE_CORNERS),$(HANDOFF)/spef/dfe_top_$(corner).spef) $(HANDOFF_ABSTRACT) \
		constraints/dfe_top.func.sdc constraints/dfe_top.shift.sdc $(HANDOFF_SDC_SOURCES)
	$(call handoff_sdc,dfe_top,--lef $(ASAP7)/lef/fakeram_256x64.lef --lef $(HANDOFF)/abstract/dfe_lane.lef \
		--lib $(SRAM_LIB) --lib $(HANDOFF)/abstract/dfe_lane_@CORNER@.lib)

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES:$(HANDOFF)/%=%) > SHA256SUMS
	@echo "hand-off views in $(HANDOFF), with their sums in SHA256SUMS:"
	@cd $(HANDOFF) && ls -l $(HANDOFF_FILES:$(HANDOFF)/%=%) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# Port slacks of the hand-off SDC in a plain timing session, against sign-off
# slack runs of both levels on the same layouts. It builds nothing.
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_LANE ?= $(BUILD)/signoff/lane_slack
HANDOFF_CHECK_TOP ?= $(BUILD)/signoff/top_slack
# $(call check_handoff_sdc,SDC_FOLDER,WORK)
check_handoff_sdc = $(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --sdc $(1) --kit $(ASAP7_LIB) \
	--signoff dfe_lane $(HANDOFF_CHECK_LANE) --signoff dfe_top $(HANDOFF_CHECK_TOP) \
	--top-lib $(SRAM_LIB) --top-lib $(HANDOFF)/abstract/dfe_lane_@CORNER@.lib --jobs $(THREADS) --build $(2)

check-handoff-sdc:
	$(call check_handoff_sdc,$(HANDOFF)/sdc,$(HANDOFF_CHECK))

# The check must fail on copies whose references are the clocks alone, as
# the constraints give them in a session that builds its own clocks.
check-handoff-sdc-fault:
	@rm -rf $(HANDOFF_CHECK)/fault && mkdir -p $(HANDOFF_CHECK)/fault/sdc
	@for file in $(HANDOFF)/sdc/*.sdc; do \
		sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $$file > $(HANDOFF_CHECK)/fault/sdc/$$(basename $$file); \
	done
	@if $(call check_handoff_sdc,$(HANDOFF_CHECK)/fault/sdc,$(HANDOFF_CHECK)/fault) > $(HANDOFF_CHECK)/fault.log 2>&1; then \
		echo "check-handoff-sdc: passed the SDC without its reference pins"; exit 1; fi
	@grep -v "^FAIL\|^\.\.\." $(HANDOFF_CHECK)/fault.log
	@grep -q "^hand-off SDC port slacks against sign-off, within 1.0 ps: FAIL" $(HANDOFF_CHECK)/fault.log \
		|| { tail -n 5 $(HANDOFF_CHECK)/fault.log; echo "check-handoff-sdc: failed for another reason"; exit 1; }

.PHONY: handoff check-handoff-sdc check-handoff-sdc-fault
