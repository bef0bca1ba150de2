# Synthesis and layout programs, shared by every level

SYNTH := gatesyn
PNR := laypnr

FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

# SS corner, LVT base with SLVT where a path needs it
SYNTH_VTS ?= LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

SYNTH_SOURCES = tools/synth.tcl tools/tools.mk

# Netlist, reports, equivalence stages and reference of one level.
# $(call synthesize,LEVEL,FILELIST,OUTDIR,MACRO_LIBS,DEFINES)
define synthesize
	@mkdir -p $(3)
	@printf '%s\n' $(SYNTH_LIBS) $(4) > $(3)/libs.txt
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(4)" SYNTH_DEFINES="$(5)" \
		$(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 \
		|| { tail -n 30 $(3)/synth.log; exit 1; }
	$(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(4),--lib $(lib)) $(foreach define,$(5),-D $(define)) \
		$(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
		--threads $(THREADS) -o $(3)/ref.v -f $(2) > $(3)/ref.log 2>&1 \
		|| { tail -n 30 $(3)/ref.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(3)/synth.log
endef

# One layout stage: $(call layout,SCRIPT,LOG)
define layout
	$(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
		|| { tail -n 40 $(2); exit 1; }
endef

# The programs that the flow and its checks call; all ship with the machine image.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) poppy eqcheck signoff openroad yosys verilator klayout python3; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
