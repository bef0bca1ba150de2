# Checks that the sign-off command does not make, on both levels, with the
# floorplan checks (utilization by the specification's rule) of each level.
# Each reads what the flow has built and builds nothing itself. The top is
# taken at its routed database once it exists, else at its placed one.

CHECKS := $(BUILD)/checks
CHECK_LANE := $(BUILD)/dfe_lane
CHECK_TOP := $(BUILD)/dfe_top
CHECK_TOP_STAGE ?= $(if $(wildcard $(CHECK_TOP)/final.def),final,3_place)
CHECK_LANE_LEF := $(CHECK_LANE)/views/dfe_lane.lef
CHECK_SRAM_LEF := $(ASAP7)/lef/fakeram_256x64.lef
CHECK_SRAM_LIB := $(ASAP7_LIB)/fakeram_256x64.lib
CHECK_TOP_LEFS := --lef $(CHECK_SRAM_LEF) --lef $(CHECK_LANE_LEF)
CHECK_LANES := 0 1 2 3 4 5 6 7

FORCE:

.PHONY: checks checks-layout checks-lane checks-top checks-faults check-latency check-ring-tags check-ring-tags-faults \
	check-scan-lane check-scan-top check-scan-top-fault check-reset-lane check-reset-top \
	check-hold-lane check-hold-top check-vt-lane check-vt-top \
	check-clock-lane check-clock-top check-clock-top-fault check-flat-lane check-flat-top \
	check-stamp-lane check-stamp-lane-fault

# check-latency reads a bench log of the sign-off command, so a whole run takes
# it after that command and the layout checks beside it.
checks: checks-layout check-latency
checks-layout: checks-lane checks-top check-lane check-top check-ring-tags
checks-lane: check-scan-lane check-reset-lane check-hold-lane check-vt-lane check-clock-lane check-stamp-lane \
	check-flat-lane
checks-top: check-scan-top check-reset-top check-hold-top check-vt-top check-clock-top check-flat-top

# Scan shift through every chain, in poppy's compiled two-state mode with
# registers started at random. Its four-state mode took 7.5 minutes on the
# routed top against 13 seconds here.
CHECK_SCAN_SIMULATOR := --simulator "poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style --x-initial unique --x-assign unique --build-jobs $(THREADS) --Mdir obj -o bench" \
	--run "obj/bench +verilator+rand+reset+2 +verilator+seed+7"
CHECK_SCAN_TOP := --level dfe_top --def $(CHECK_TOP)/$(CHECK_TOP_STAGE).def --chains 20 \
	--partition dfe_lane $(CHECK_LANE)/final.def $(CHECK_LANE)/final.v $(CHECK_TOP_LEFS) \
	--model tb/fakeram_256x64.v $(CHECK_SCAN_SIMULATOR)

check-scan-lane:
	$(PYTHON) scripts/check_scan_shift.py --level dfe_lane --def $(CHECK_LANE)/final.def \
		--netlist $(CHECK_LANE)/final.v --chains 2 --build $(CHECKS)/scan_lane $(CHECK_SCAN_SIMULATOR)

check-scan-top:
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_SCAN_TOP) --netlist $(CHECK_TOP)/$(CHECK_TOP_STAGE).v \
		--build $(CHECKS)/scan_top

# The top's check must fail on exactly one chain when lane 5's second chain
# input is tied low in a copy of its netlist, with the DEF left whole.
check-scan-top-fault:
	$(PYTHON) scripts/make_bad_inputs.py --level dfe_top --netlist $(CHECK_TOP)/$(CHECK_TOP_STAGE).v \
		--out $(CHECK_BAD)/top
	@if $(PYTHON) scripts/check_scan_shift.py $(CHECK_SCAN_TOP) --netlist $(CHECK_BAD)/top/cut_lane_chain.v \
		--build $(CHECK_BAD)/scan_top > $(CHECK_BAD)/scan_top.log 2>&1; then \
		echo "scan_top: the check passed a bad input"; exit 1; fi
	@grep "^FAIL: chain" $(CHECK_BAD)/scan_top.log
	@grep -q "^scan shift dfe_top: FAIL (20 of 20 chains traced, 1 faults)" $(CHECK_BAD)/scan_top.log \
		|| { tail -n 3 $(CHECK_BAD)/scan_top.log; echo "scan_top: failed, but not on one chain alone"; exit 1; }

# four-state reset in poppy, on at most four of THREADS
RESET_SIM_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

check-reset-lane:
	SIM_THREADS=$(RESET_SIM_THREADS) tools/reset_check.sh dfe_lane rtl/files_lane.f $(CHECKS)/reset_lane

check-reset-top:
	SIM_THREADS=$(RESET_SIM_THREADS) tools/reset_check.sh dfe_top rtl/files_top.f $(CHECKS)/reset_top tb/fakeram_256x64.v

# hold buffers and Vt mix
check-hold-lane:
	$(PYTHON) scripts/check_hold_buffers.py --level dfe_lane --def $(CHECK_LANE)/final.def --limit 8

check-hold-top:
	$(PYTHON) scripts/check_hold_buffers.py --level dfe_top --def $(CHECK_TOP)/$(CHECK_TOP_STAGE).def \
		--limit 10 $(CHECK_TOP_LEFS)

check-vt-lane:
	$(PYTHON) scripts/check_vt_mix.py --level dfe_lane --def $(CHECK_LANE)/final.def --limit 35

check-vt-top:
	$(PYTHON) scripts/check_vt_mix.py --level dfe_top --def $(CHECK_TOP)/$(CHECK_TOP_STAGE).def \
		--limit 35 $(CHECK_TOP_LEFS)

# Parasitics for the timing checks, extracted from a routed DEF with the kit's
# via resistances, as the hand-off's, or estimated from a placed one. The DEF is not a prerequisite, so that a check never
# starts the flow; the file is written again whenever the DEF is newer.
# $(call check_spef,DEF,SPEF,LEFS,LIBS)
define check_spef
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "FAIL: no $(1)"; exit 1; }
	@if [ ! -f $(2) ] || [ $(1) -nt $(2) ] || [ scripts/write_spef.tcl -nt $(2) ] \
		|| [ "$$(cat $(2).settings 2>/dev/null)" != "via resistance" ]; then \
		echo "parasitics of $(1)"; \
		FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(1) SPEF_OUT=$(2).new SPEF_LEFS="$(3)" SPEF_LIBS="$(4)" SPEF_VIA_RESISTANCE=1 \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/write_spef.tcl > $(2).log 2>&1 \
		&& mv -f $(2).new $(2) && echo "via resistance" > $(2).settings || { tail -n 20 $(2).log; exit 1; }; \
	fi
endef

$(CHECKS)/parasitics/dfe_lane.spef: FORCE
	$(call check_spef,$(CHECK_LANE)/final.def,$@)

$(CHECKS)/parasitics/dfe_top.spef: FORCE
	$(call check_spef,$(CHECK_TOP)/$(CHECK_TOP_STAGE).def,$@,$(CHECK_SRAM_LEF) $(CHECK_LANE_LEF),\
		$(CHECK_SRAM_LIB) $(CHECK_LANE)/views/dfe_lane_SS.lib)

CHECK_LANE_TIMING := --level dfe_lane --netlist $(CHECK_LANE)/final.v --spef .=$(CHECKS)/parasitics/dfe_lane.spef
CHECK_TOP_TIMING := --level dfe_top --netlist $(CHECK_LANE)/final.v --netlist $(CHECK_TOP)/$(CHECK_TOP_STAGE).v \
	--lib $(CHECK_SRAM_LIB) --spef .=$(CHECKS)/parasitics/dfe_top.spef \
	$(foreach lane,$(CHECK_LANES),--spef u_lane$(lane)=$(CHECKS)/parasitics/dfe_lane.spef)

# Timed alone, the lane's clk_core tree is charged with the 260 ps that the
# top's tree may take to its pin.
check-clock-lane: $(CHECKS)/parasitics/dfe_lane.spef
	$(PYTHON) scripts/check_clock_tree.py $(CHECK_LANE_TIMING) --sdc constraints/dfe_lane.func.sdc \
		--above clk_core=260 --build $(CHECKS)/clock_lane

check-clock-top: $(CHECKS)/parasitics/dfe_lane.spef $(CHECKS)/parasitics/dfe_top.spef
	$(PYTHON) scripts/check_clock_tree.py $(CHECK_TOP_TIMING) --sdc constraints/dfe_top.func.sdc \
		--build $(CHECKS)/clock_top

# The top's clock check must fail on the skew across the hierarchy alone when
# the divider's toggle register is clocked from its gate's early tap in a
# copy of the routed netlist, which is how the old divider failed.
check-clock-top-fault: $(CHECKS)/parasitics/dfe_lane.spef $(CHECKS)/parasitics/dfe_top.spef
	$(PYTHON) scripts/make_bad_inputs.py --level dfe_top --netlist $(CHECK_TOP)/$(CHECK_TOP_STAGE).v \
		--out $(CHECK_BAD)/top
	@if $(PYTHON) scripts/check_clock_tree.py $(subst $(CHECK_TOP)/$(CHECK_TOP_STAGE).v,$(CHECK_BAD)/top/early_toggle.v,$(CHECK_TOP_TIMING)) \
		--sdc constraints/dfe_top.func.sdc --build $(CHECK_BAD)/clock_top > $(CHECK_BAD)/clock_top.log 2>&1; then \
		echo "clock_top: the check passed a bad input"; exit 1; fi
	@grep "^FAIL:" $(CHECK_BAD)/clock_top.log
	@grep -q "^FAIL: clk_core skew .* across the hierarchy" $(CHECK_BAD)/clock_top.log \
		&& grep -q "^clock tree dfe_top: FAIL (1 faults)" $(CHECK_BAD)/clock_top.log \
		|| { tail -n 3 $(CHECK_BAD)/clock_top.log; echo "clock_top: failed, but not on the skew alone"; exit 1; }

# The FIFO pointers' window around a capturing edge, at SS on the routed lane
STAMP_THREADS := $(if $(filter 1,$(THREADS)),1,2)

check-stamp-lane: $(CHECKS)/parasitics/dfe_lane.spef
	$(PYTHON) scripts/check_stamp_window.py $(CHECK_LANE_TIMING) --sdc constraints/dfe_lane.func.sdc \
		--threads $(STAMP_THREADS) --build $(CHECKS)/stamp_lane

# The stamp check must fail on the write pointer's window when bit 2's wire
# into its first synchronizer flop carries 5 fF more in a copy of the lane's
# parasitics, and on nothing else.
check-stamp-lane-fault: $(CHECKS)/parasitics/dfe_lane.spef
	$(PYTHON) scripts/make_bad_inputs.py --stamp --netlist $(CHECK_LANE)/final.v \
		--spef $(CHECKS)/parasitics/dfe_lane.spef --out $(CHECK_BAD)/stamp
	@if $(PYTHON) scripts/check_stamp_window.py \
		$(subst $(CHECKS)/parasitics/dfe_lane.spef,$(CHECK_BAD)/stamp/heavy_pointer_bit.spef,$(CHECK_LANE_TIMING)) \
		--sdc constraints/dfe_lane.func.sdc --threads $(STAMP_THREADS) --build $(CHECK_BAD)/stamp_lane \
		> $(CHECK_BAD)/stamp_lane.log 2>&1; then echo "stamp_lane: the check passed a bad input"; exit 1; fi
	@grep "^FAIL:" $(CHECK_BAD)/stamp_lane.log
	@grep -q "^FAIL: write pointer window" $(CHECK_BAD)/stamp_lane.log \
		&& grep -q "^stamp window dfe_lane: FAIL (1 faults)" $(CHECK_BAD)/stamp_lane.log \
		|| { tail -n 3 $(CHECK_BAD)/stamp_lane.log; echo "stamp_lane: failed, but not on the write pointer's window"; exit 1; }

# flat timing, both modes
check-flat-lane: $(CHECKS)/parasitics/dfe_lane.spef
	$(PYTHON) scripts/check_flat_timing.py $(CHECK_LANE_TIMING) --func-sdc constraints/dfe_lane.func.sdc \
		--shift-sdc constraints/dfe_lane.shift.sdc --build $(CHECKS)/flat_lane --sessions 4 --threads 2

check-flat-top: $(CHECKS)/parasitics/dfe_lane.spef $(CHECKS)/parasitics/dfe_top.spef
	$(PYTHON) scripts/check_flat_timing.py $(CHECK_TOP_TIMING) $(if $(filter 3_place,$(CHECK_TOP_STAGE)),--estimated) \
		--func-sdc constraints/dfe_top.func.sdc --shift-sdc constraints/dfe_top.shift.sdc \
		--build $(CHECKS)/flat_top --sessions 2 --threads 4

# Block tags of the ring writer in a module-level bench (sim/ring_tags_tb.sv),
# which reaches every way a block close gets its tag. It must fail on two
# planted faults of the writer: the close time before review item D4's fix, and
# the fix without its count of summed windows.
RING_TAGS_SOURCES := rtl/dfe_pkg.sv rtl/dfe_clock_gate.sv rtl/dfe_ring_tags.sv
RING_TAGS_THREADS := $(if $(filter 1,$(THREADS)),1,2)

check-ring-tags:
	SIM_THREADS=$(RING_TAGS_THREADS) tools/unit_bench.sh "ring tags" ring_tags_tb $(CHECKS)/ring_tags $(RING_TAGS_SOURCES) \
		rtl/dfe_ring_writer.sv sim/ring_tags_tb.sv

check-ring-tags-faults:
	@mkdir -p $(CHECK_BAD)/ring_tags_old $(CHECK_BAD)/ring_tags_count
	@sed -e '/assign close_time\[lane\] = /,/;/c\    assign close_time[lane] = pending_q[block_parity_q];' \
		rtl/dfe_ring_writer.sv > $(CHECK_BAD)/ring_tags_old/dfe_ring_writer.sv
	@sed -e 's/(early_close && (windows_ahead_q == 2.d0))/early_close/' \
		rtl/dfe_ring_writer.sv > $(CHECK_BAD)/ring_tags_count/dfe_ring_writer.sv
	@for name in old count; do \
		dir=$(CHECK_BAD)/ring_tags_$$name; \
		if cmp -s rtl/dfe_ring_writer.sv $$dir/dfe_ring_writer.sv; then \
			echo "ring tags $$name: the fault was not planted"; exit 1; fi; \
		if SIM_THREADS=$(RING_TAGS_THREADS) tools/unit_bench.sh "ring tags" ring_tags_tb $$dir $(RING_TAGS_SOURCES) $$dir/dfe_ring_writer.sv \
			sim/ring_tags_tb.sv > $$dir.log 2>&1; then echo "ring tags $$name: the check passed a bad input"; exit 1; fi; \
		echo "ring tags, fault $$name: $$(grep -c '^FAIL: code' $$dir.log) closes failed, as they must"; \
	done

# link latency from the testbench's latency run
CHECK_LATENCY_LOG ?= $(BUILD)/signoff/function_top/bench/run.test=latency.log
check-latency:
	$(PYTHON) scripts/check_link_latency.py --log '$(CHECK_LATENCY_LOG)' --limit 5

# Every check must reject a damaged copy of the lane's files. A check that
# passes here is itself at fault.
CHECK_BAD := $(CHECKS)/bad_inputs
expect_failure = if $(1) > $(CHECK_BAD)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; \
	else tail -n 1 $(CHECK_BAD)/$(2).log; fi

checks-faults: $(CHECKS)/parasitics/dfe_lane.spef
	$(PYTHON) scripts/make_bad_inputs.py --netlist $(CHECK_LANE)/final.v --def $(CHECK_LANE)/final.def \
		--files rtl/files_lane.f --spef $(CHECKS)/parasitics/dfe_lane.spef --out $(CHECK_BAD)
	@$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py --level dfe_lane --def $(CHECK_LANE)/final.def \
		--netlist $(CHECK_BAD)/cut_chain.v --chains 2 --build $(CHECK_BAD)/scan $(CHECK_SCAN_SIMULATOR),scan)
	@$(call expect_failure,tools/reset_check.sh dfe_lane $(CHECK_BAD)/files.f $(CHECK_BAD)/reset,reset)
	@$(call expect_failure,$(PYTHON) scripts/check_hold_buffers.py --level dfe_lane \
		--def $(CHECK_BAD)/hold_heavy.def --limit 8,hold)
	@$(call expect_failure,$(PYTHON) scripts/check_vt_mix.py --level dfe_lane --def $(CHECK_BAD)/slvt_heavy.def --limit 35,vt)
	@$(call expect_failure,$(PYTHON) scripts/check_clock_tree.py --level dfe_lane --netlist $(CHECK_LANE)/3_place.v \
		--spef .=$(CHECKS)/parasitics/dfe_lane.spef --sdc constraints/dfe_lane.func.sdc --above clk_core=260 \
		--build $(CHECK_BAD)/clock,clock)
	@$(call expect_failure,$(PYTHON) scripts/check_flat_timing.py --level dfe_lane --netlist $(CHECK_LANE)/final.v \
		--spef .=$(CHECK_BAD)/partial.spef --func-sdc constraints/dfe_lane.func.sdc \
		--shift-sdc constraints/dfe_lane.shift.sdc --build $(CHECK_BAD)/flat --sessions 4 --threads 2,flat)
	@$(call expect_failure,$(PYTHON) scripts/check_link_latency.py --log $(CHECK_BAD)/latency.log --limit 5,latency)
	@echo "checks-faults: every check rejected its bad input"

# Runs of the top-level testbench that wait for the start control to go ahead without a
# missing lane or link. They stay out of the bench list until they pass, because a failing
# run stops CI. Each case of start_control runs alone, so that every miss shows. join_tail
# runs with T's block 8, 7 and 6 blocks behind lane 4's writer at the enable, so that an
# overwrite limit one block off either way fails one of them.
START_RUNS := "+test=start_control +case=held_reset" "+test=start_control +case=silence" \
	"+test=start_control +case=dead_reference" "+test=start_control +case=late_link" \
	"+test=start_control +case=deferred_first" "+test=start_control +case=join_overwritten" \
	"+test=start_control +case=join_tail" "+test=start_control +case=join_tail +tail_writer=-100" \
	"+test=start_control +case=join_tail +tail_writer=-228" "+test=start_control +case=join_wait" \
	"+test=start_control +case=start_in_join" "+test=start_control +case=bandwidth_change"
.PHONY: start-runs link-repairs check-align-faults
start-runs:
	THREADS=$(THREADS) tools/top_bench.sh $(CHECKS)/start_runs $(START_RUNS)

# The link reader, slot finder and tag file cases, each run alone
LINK_REPAIR_RUNS := "+test=link_repairs +case=take_over" "+test=link_repairs +case=take_over_loser" \
	"+test=link_repairs +case=link_emptied" "+test=link_repairs +case=late_pick" \
	"+test=link_repairs +case=tag_wrap" "+test=link_repairs +case=overrun_restart" \
	"+test=link_repairs +case=overrun_flush" "+test=link_repairs +case=short_silence" \
	"+test=link_repairs +case=held_take_over" "+test=link_repairs +case=lost_lag" \
	"+test=link_repairs +case=unwritten_lane" "+test=link_repairs +case=tagless_lane"
link-repairs:
	THREADS=$(THREADS) tools/top_bench.sh $(CHECKS)/link_repairs $(LINK_REPAIR_RUNS)

# The masking filter case of the top-level testbench, built at a size other than the
# delivered 12 (MASK_TAPS=N, 16 by default) as synthesis builds that size. The bench and
# the lanes take the size from the same define.
.PHONY: check-mask-taps
check-mask-taps:
	BENCH_DEFINES=DFE_MASK_TAPS=$(or $(MASK_TAPS),16) THREADS=$(THREADS) \
		tools/top_bench.sh $(CHECKS)/mask_taps$(or $(MASK_TAPS),16) "+test=mask_taps"

# The alignment corners run must fail on three planted faults: the third link aiming
# one sample past the middle of its window, link 1's time two cycles late, and every
# slot but slot 0 placed one sample late. The deferred_first case of start_control must
# fail on a fourth, a link deferred after its launch counted as one that decided. The
# next link's offset then counts from a base that no decision set, and the third link
# aims at a window built on that offset. The join_overwritten case must fail on a fifth, a
# join whose target was overwritten launched again without moving T on, which then finds
# the same overwritten target at every launch and never runs. The join_wait case must fail
# on a sixth, a join that takes T without waiting for R's masked reference, so that the
# joining link aims at a beat of R from before the reference lane's release.
ALIGN_FAULT_DIR := $(CHECK_BAD)/align
check-align-faults:
	@mkdir -p $(ALIGN_FAULT_DIR)/window $(ALIGN_FAULT_DIR)/time $(ALIGN_FAULT_DIR)/slot $(ALIGN_FAULT_DIR)/deferred \
		$(ALIGN_FAULT_DIR)/overwritten $(ALIGN_FAULT_DIR)/masked
	@sed -e 's/middle_q <= middle\[24:1\];/middle_q <= middle[24:1] + 24'"'"'d425;/' \
		rtl/dfe_link_start.sv > $(ALIGN_FAULT_DIR)/window/dfe_link_start.sv
	@sed -e 's/assign link1_time = link_time\[1\];/assign link1_time = link_time[1] + 40'"'"'d2;/' \
		rtl/dfe_top.sv > $(ALIGN_FAULT_DIR)/time/dfe_top.sv
	@sed -e 's/position_q\[slot\] + 11.(assemble) + finder_shift;/position_q[slot] + 11'"'"'(assemble) + finder_shift + 11'"'"'(slot != 0);/' \
		rtl/dfe_link_reader.sv > $(ALIGN_FAULT_DIR)/slot/dfe_link_reader.sv
	@sed -e '/if (!link_enable\[current_q\] || deferred\[current_q\]) begin/a\              started_q <= started_q + {1'"'"'b0, deferred[current_q]};' \
		rtl/dfe_link_start.sv > $(ALIGN_FAULT_DIR)/deferred/dfe_link_start.sv
	@sed -e 's/join_time_q <= join_time_q + join_step;/join_time_q <= join_time_q;/' \
		rtl/dfe_link_start.sv > $(ALIGN_FAULT_DIR)/overwritten/dfe_link_start.sv
	@sed -e 's/end else if (reference_active\[join_reference_q\]) begin/end else begin/' \
		rtl/dfe_link_start.sv > $(ALIGN_FAULT_DIR)/masked/dfe_link_start.sv
	@for fault in window:dfe_link_start:test=align_corners:"reference samples .* apart, one sample" \
		time:dfe_top:test=align_corners:"reference samples .* apart at equal link time" \
		slot:dfe_link_reader:test=align_corners:"from the reference slot" \
		deferred:dfe_link_start:test=start_control,case=deferred_first:"reference samples .* apart, one sample" \
		overwritten:dfe_link_start:test=start_control,case=join_overwritten:"link 1 not running" \
		masked:dfe_link_start:test=start_control,case=join_wait:"join behind a masked reference: link 1 starts at"; do \
		name=$${fault%%:*}; rest=$${fault#*:}; file=$${rest%%:*}; rest=$${rest#*:}; run=$${rest%%:*}; \
		message=$${rest#*:}; dir=$(ALIGN_FAULT_DIR)/$$name; log=$$dir/build/$$run.log; \
		if cmp -s rtl/$$file.sv $$dir/$$file.sv; then echo "align $$name: the fault was not planted"; exit 1; fi; \
		if REPLACE_DIR=$$dir THREADS=$(THREADS) tools/top_bench.sh $$dir/build "+$$(echo $$run | sed -e 's/,/ +/g')" \
			> $$dir.log 2>&1; then echo "align $$name: the run passed a bad input"; exit 1; fi; \
		grep -q "$$message" "$$log" || { echo "align $$name: the run failed, but not on its check"; exit 1; }; \
		echo "align $$name: $$(grep -c 'BENCH FAIL [0-9]' $$log) failures, first:"; \
		grep -m 1 "$$message" "$$log"; \
	done
