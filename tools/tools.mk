# ============================================================================
# tools.mk  Commands of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQCHECK  ?= eqcheck

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46,$(KIT_LIB_DIR)/$(macro).lib)

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# synthesis: $(SYNTHESIZE) OUT_DIR SDC RTL_FILES..
SYNTHESIZE = $(SYNTH) tools/synth.tcl

# layout stage: $(LAYOUT) LOG SCRIPT
LAYOUT = $(PNR) -exit -no_splash -threads 4 -log

# simulation, compiled and run at once: $(SIMULATE) -f FILES.f --top TB
SIMULATE = $(SIM) sim

# equivalence of the stitched netlist with the RTL: $(call EQUIVALENCE,JOB_DIR,NETLIST,HINTS,RTL_FILES)
# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real build folder with its inputs one level below.
EQUIVALENCE_JOB := tools/eqcheck.yaml
define EQUIVALENCE
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1
	perl -0pe 's/,\n\s*scan_out\);/);/; s/^\s*scan_out,\n//m; s/\boutput (\[7:0\] )?scan_out;/wire $$1scan_out;/' \
	    $(2) > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/hints
	sed -e "s|@LIBERTY_FILES@|[$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]|" \
	    -e "s|@TOP@|$(TOP)|" $(EQUIVALENCE_JOB) > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(1)/run.log
endef

# gate-level runs of the own checks
GATE_SIM_FLAGS := --threads 4
