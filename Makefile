# ============================================================================
# Makefile  Build of a level from RTL to its hand-off views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
export BUILD FLOW_HOME

include tools/tools.mk

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# The base matelasse, or the deep-history derivative matelasse_h512, which
# make h512-TARGET builds in a folder of its own. The flow scripts take
# their settings from LEVEL.
LEVEL ?= matelasse
export LEVEL

#                             design file      pin table           release
LEVEL_FILES_matelasse      := design.json      flow/pins_1.7.txt   1.7
LEVEL_FILES_matelasse_h512 := design_h512.json flow/pins_h512.txt  1.8
ifeq ($(LEVEL_FILES_$(LEVEL)),)
$(error no level $(LEVEL))
endif

TOP         := $(LEVEL)
DESIGN_FILE := $(word 1,$(LEVEL_FILES_$(LEVEL)))
PIN_TABLE   := $(word 2,$(LEVEL_FILES_$(LEVEL)))
PIN_RELEASE := $(word 3,$(LEVEL_FILES_$(LEVEL)))

h512-%:
	$(MAKE) --no-print-directory LEVEL=matelasse_h512 BUILD=$(BUILD)/h512 $*

# RTL as the level's design file lists it, less the macros' simulation models.
RTL_FILES ?= $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null))
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

FUNC_SDC    := constraints/matelasse_func_1g25.sdc
SDC_FILES   := $(wildcard constraints/*.sdc)
SETTINGS    := flow/settings.tcl
PIN_PLAN    := flow/abstract_1.0.txt
SYNTH_DIR   := $(BUILD)/synth
LAYOUT_DIR  := $(BUILD)/layout
LOG_DIR     := $(BUILD)/logs
STAMP_DIR   := $(BUILD)/stamps
NETLIST     := $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth floorplan pdn place ci-flow equivalence check-floorplan check-floorplan-faults spares cts route eco finish clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of one of its inputs changes. Its stamp
# holds their checksums and is rewritten only when one of them differs.
define stamp
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call stamp,synth,tools/synth.tcl tools/tools.mk $(SDC_FILES) $(RTL_FILES)))

$(NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	SYNTH_TOP=$(TOP) $(SYNTHESIZE) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(LOG_DIR)/synth.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/synth.log; exit 1; }

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call layout_stage,DATABASE,SCRIPT,INPUTS); every stage reads the constraints.
define layout_stage
$(eval $(call stamp,$(1),flow/$(2).tcl $(SETTINGS) $(SDC_FILES) $(3)))
$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).md5
	@mkdir -p $(LAYOUT_DIR) $(LOG_DIR)
	$(LAYOUT) $(LOG_DIR)/$(1).log flow/$(2).tcl > /dev/null || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(PIN_TABLE) $(NETLIST)))
$(eval $(call layout_stage,2_pdn,pdn,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan,scan_swap,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT_DIR)/3_scan.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_DIR)/4_global_place.odb))
$(eval $(call layout_stage,6_place,detail_place,$(LAYOUT_DIR)/5_scan_stitch.odb))

# Spare-cell clusters, placed before the clock tree and held as they are
# from there on
$(eval $(call layout_stage,6_spares,spares,$(LAYOUT_DIR)/6_place.odb))

# The signal pins of the release, from the pin plan (the 1.0 table) at the
# outline and macros of the floorplan before its pins. The table is
# committed, and the floorplan fails while its die differs from the table's.
pin_table  = python3 flow/pin_table.py --plan $(PIN_PLAN) --def $(LAYOUT_DIR)/1_macros.def \
    $(addprefix --lef ,$(MACRO_LEFS)) --top $(TOP) --release $(PIN_RELEASE) --out $(1)

.PHONY: pin-table
pin-table: $(NETLIST)
	@mkdir -p $(LAYOUT_DIR) $(LOG_DIR)
	FLOORPLAN_MACROS_ONLY=1 $(LAYOUT) $(LOG_DIR)/pin_table.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(LOG_DIR)/pin_table.log; exit 1; }
	$(call pin_table,$(PIN_TABLE))

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
place:     $(LAYOUT_DIR)/6_place.odb check-floorplan

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(eval $(call stamp,ci_checks,flow/ci_checks.tcl $(SETTINGS) $(SDC_FILES) $(LAYOUT_DIR)/5_scan_stitch.odb))
$(STAMP_DIR)/ci_checks.pass: $(STAMP_DIR)/ci_checks.md5
	$(LAYOUT) $(LOG_DIR)/ci_checks.log flow/ci_checks.tcl > /dev/null || { grep FAULT $(LOG_DIR)/ci_checks.log; exit 1; }
	touch $@

ci-flow: $(STAMP_DIR)/ci_checks.pass

# The netlist of the flow through global placement against the RTL.
$(eval $(call stamp,equivalence,$(EQUIVALENCE_JOB) tools/tools.mk $(RTL_FILES) $(LAYOUT_DIR)/5_scan_stitch.odb))
$(STAMP_DIR)/equivalence.pass: $(STAMP_DIR)/equivalence.md5
	$(call EQUIVALENCE,$(realpath $(BUILD))/equivalence,$(realpath $(LAYOUT_DIR))/5_scan_stitch.v,$(SYNTH_DIR)/hints,$(RTL_FILES))
	touch $@

equivalence: $(STAMP_DIR)/equivalence.pass

$(eval $(call stamp,check_floorplan,scripts/check_floorplan.tcl $(SETTINGS) $(LAYOUT_DIR)/6_place.odb))
$(STAMP_DIR)/check_floorplan.pass: $(STAMP_DIR)/check_floorplan.md5
	$(LAYOUT) $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || { grep FAULT $(LOG_DIR)/check_floorplan.log; exit 1; }
	touch $@

check-floorplan: $(STAMP_DIR)/check_floorplan.pass

# The check must fail on a copy of the placed design with known faults, and
# report each of them.
FLOORPLAN_FAULTS := \
    'path_table.u_macro is R180' \
    '5.00 um, neither abutting nor 14 um' \
    'history_memory.u_macro is R0' \
    'has its pins against the west core edge' \
    'adc_valid is on the north edge' \
    'dac_valid is on the west edge' \
    'dac_valid stands in front of' \
    'breaks after' \
    'supply stripes on M3 to M7' \
    'over the target 0.52'

check-floorplan-faults: $(LAYOUT_DIR)/6_place.odb
	$(LAYOUT) $(LOG_DIR)/floorplan_faults.log tests/cases/floorplan_faults.tcl > /dev/null
	! CHECK_DB=$(LAYOUT_DIR)/floorplan_faults.odb $(LAYOUT) $(LOG_DIR)/check_floorplan_faults.log \
	    scripts/check_floorplan.tcl > /dev/null
	grep FAULT $(LOG_DIR)/check_floorplan_faults.log
	@for fault in $(FLOORPLAN_FAULTS); do \
	    grep -q -F "$$fault" $(LOG_DIR)/check_floorplan_faults.log || { echo "fault not found: $$fault"; exit 1; }; \
	done
	! CHECK_DB=$(LAYOUT_DIR)/floorplan_small.odb $(LAYOUT) $(LOG_DIR)/check_floorplan_small.log \
	    scripts/check_floorplan.tcl > /dev/null
	grep -F 'FAULT starting utilization' $(LOG_DIR)/check_floorplan_small.log | grep -F 'under the target'
	test $$(grep -c FAULT $(LOG_DIR)/check_floorplan_small.log) -eq 1

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,7_cts,cts,$(LAYOUT_DIR)/6_spares.odb))

$(eval $(call layout_stage,8_route,route,$(LAYOUT_DIR)/7_cts.odb))

# Repairs on the extracted wires, where a check still fails.
$(eval $(call layout_stage,8_eco,eco,eco/change_log.tcl $(LAYOUT_DIR)/8_route.odb))

$(eval $(call layout_stage,9_finish,finish,$(LAYOUT_DIR)/8_eco.odb))

FINAL_DIR := $(BUILD)/final
$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/9_finish.odb ;

# The GDS is streamed from the final DEF with the platform's layer map, and
# takes the cells' layouts from the kit. The kit has no layout for the
# SRAM macros, which stay empty cells.
PYTHON_EXE   ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS       := fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))

# $(call merge_gds,DEF,GDS,LOG)
define merge_gds
	$(PYTHON_EXE) flow/merge_gds.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
	    --allow-empty 'fakeram7_*' --allow-empty 'fakeregfile_*' --top $(TOP) \
	    $(1) $(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
	tail -1 $(3)
endef

$(eval $(call stamp,gds,flow/merge_gds.py $(FINAL_DIR)/$(TOP).def))
$(FINAL_DIR)/$(TOP).gds: $(STAMP_DIR)/gds.md5
	$(call merge_gds,$(FINAL_DIR)/$(TOP).def,$@,$(LOG_DIR)/merge_gds.log)

spares: $(LAYOUT_DIR)/6_spares.odb
cts:    $(LAYOUT_DIR)/7_cts.odb
route:  $(LAYOUT_DIR)/8_route.odb
eco:    $(LAYOUT_DIR)/8_eco.odb
finish: $(FINAL_DIR)/$(TOP).gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_DIR     := $(BUILD)/views
VIEW_CORNERS := SS TT FF

# $(call timing_view,CORNER,BUILD_DIR,STAMP_PREFIX): Liberty model and SPEF
# of one corner, each corner in a session of its own.
define timing_view
$(eval $(call stamp,$(3)timing_model_$(1),flow/timing_model.tcl $(SETTINGS) $(SDC_FILES) $(2)/layout/9_finish.odb))
$(2)/views/$(TOP)_$(1).lib: $(STAMP_DIR)/$(3)timing_model_$(1).md5
	@mkdir -p $(2)/views $(2)/logs
	BUILD=$(2) VIEW_CORNER=$(1) $(LAYOUT) $(2)/logs/timing_model_$(1).log flow/timing_model.tcl > /dev/null \
	    || { tail -20 $(2)/logs/timing_model_$(1).log; exit 1; }
$(2)/views/$(TOP)_$(1).spef: $(2)/views/$(TOP)_$(1).lib ;
endef

VIEW_MODES_matelasse      := func func_1g25 shift
VIEW_MODES_matelasse_h512 := func_1g25 shift
views_of = $(addprefix $(1)/views/$(TOP),.gds .lef .v _physical.v $(foreach mode,$(VIEW_MODES_$(LEVEL)),_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

view_inputs = flow/views.tcl scripts/check_abstract.tcl $(SETTINGS) $(SDC_FILES) \
    $(1)/layout/9_finish.odb $(1)/final/$(TOP).gds $(1)/views/$(TOP)_SS.spef

# $(call view_set,BUILD_DIR,STAMP_PREFIX): every view of the finished
# database in BUILD_DIR, with the abstract checked against the layout
define view_set
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner),$(1),$(2))))
$(eval $(call stamp,$(2)views,$(call view_inputs,$(1))))
$(1)/views/$(TOP).lef: $(STAMP_DIR)/$(2)views.md5
	@mkdir -p $(1)/views $(1)/logs
	BUILD=$(1) $(LAYOUT) $(1)/logs/views.log flow/views.tcl > /dev/null || { tail -20 $(1)/logs/views.log; exit 1; }
	BUILD=$(1) $(LAYOUT) $(1)/logs/check_abstract.log scripts/check_abstract.tcl > /dev/null \
	    || { grep -E 'FAULT|Error' $(1)/logs/check_abstract.log; rm -f $$@; exit 1; }
$(filter-out %.lef %.lib %.spef,$(call views_of,$(1))): $(1)/views/$(TOP).lef ;
endef

$(eval $(call view_set,$(BUILD),))
VIEWS := $(call views_of,$(BUILD))

views: $(VIEWS) check-abstract-pins
	@for view in $(VIEWS); do test -s $$view || { echo "view $$view is missing or empty"; exit 1; }; done
	@ls -l $(VIEWS)

# Setup, hold and clock-to-output of a few ports, from the model beside the
# flat layout at each corner
ARC_DIR := $(BUILD)/checks/boundary_arcs
boundary-arcs: views
	@mkdir -p $(ARC_DIR)
	@for corner in $(VIEW_CORNERS); do for source in flat model; do \
	    ARC_CORNER=$$corner ARC_SOURCE=$$source $(LAYOUT) $(ARC_DIR)/$${source}_$$corner.log \
	        scripts/boundary_arcs.tcl > /dev/null || { tail -20 $(ARC_DIR)/$${source}_$$corner.log; exit 1; }; \
	done; done
	@{ echo "Boundary arcs (ps) of $(LAYOUT_DIR)/9_finish.odb, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	   printf '%-6s %-14s %-20s %9s %9s %9s\n' corner port check model flat difference; \
	   cat $(foreach corner,$(VIEW_CORNERS),$(ARC_DIR)/table_$(corner).txt); } > $(ARC_DIR)/table.txt
	@cat $(ARC_DIR)/table.txt

.PHONY: views boundary-arcs

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------

FINAL_DEF      ?= $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST  ?= $(FINAL_DIR)/$(TOP).v
FINAL_SPEF_DIR ?=
CHECK_DIR      := $(BUILD)/checks
FAULT_DIR      := $(CHECK_DIR)/faults
SIGNOFF_DIR    := $(BUILD)/signoff
POWER_RUNS     := workload partial idle
export SIMULATE GATE_SIM_FLAGS

.PHONY: check-clock-tree check-cell-shares check-scan-shift check-control-x check-power-ratios check-spares check-own
.PHONY: check-own-faults power-trace signoff

$(FINAL_NETLIST): $(FINAL_DEF) ;

# Insertion delay and skew at SS and FF, in the functional mode of each
# grade and in shift, one corner a run
CLOCK_CHECK_MODES_matelasse      := func:constraints/matelasse_func.sdc func_1g25:constraints/matelasse_func_1g25.sdc \
                                    shift:constraints/matelasse_shift.sdc
CLOCK_CHECK_MODES_matelasse_h512 := func_1g25:constraints/matelasse_func_1g25.sdc shift:constraints/matelasse_shift.sdc
CLOCK_CHECK_MODES                := $(CLOCK_CHECK_MODES_$(LEVEL))
check-clock-tree: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	@failed=0; for entry in $(CLOCK_CHECK_MODES); do for corner in SS FF; do \
	    tag=$${entry%%:*}; sdc=$${entry#*:}; log=$(CHECK_DIR)/clock_tree_$${tag}_$$corner.log; \
	    echo "clock tree, $$tag at $$corner ($$sdc)"; \
	    CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$(if $(FINAL_SPEF_DIR),$(FINAL_SPEF_DIR)/$$corner.spef) \
	        CHECK_MODE=$${tag%%_*} CHECK_SDC=$$sdc CHECK_CORNER=$$corner \
	        CHECK_REPORT=$(CHECK_DIR)/clock_sinks_$${tag}_$$corner.tsv \
	        $(LAYOUT) $$log scripts/clock_tree_check.tcl > /dev/null || failed=1; \
	    grep -E '^(FIGURE|FAULT|FAIL|PASS)|Error' $$log; \
	done; done; test $$failed -eq 0

check-cell-shares: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	CHECK_LAYOUT=$(FINAL_DEF) $(LAYOUT) $(CHECK_DIR)/cell_shares.log scripts/cell_shares.tcl > /dev/null \
	    || { grep -E 'FAULT|Error' $(CHECK_DIR)/cell_shares.log; exit 1; }
	grep FIGURE $(CHECK_DIR)/cell_shares.log

check-scan-shift: $(FINAL_NETLIST)
	python3 scripts/scan_shift.py $(abspath $(FINAL_NETLIST)) --top $(TOP) --out $(abspath $(CHECK_DIR))/scan_shift

# The derivative runs at the 1.25 GHz grade alone.
CONTROL_X_SDC_matelasse_h512 := --sdc constraints/matelasse_func_1g25.sdc
check-control-x: $(FINAL_NETLIST)
	python3 scripts/control_x_check.py $(abspath $(FINAL_NETLIST)) --top $(TOP) $(CONTROL_X_SDC_$(LEVEL)) \
	    --out $(abspath $(CHECK_DIR))/control_x

# Share, distance and ties of the spare cells on the final DEF, and every
# spare as the spare stage placed it in each later stage, whose share is
# only reported
SPARE_TABLE      := $(LAYOUT_DIR)/6_spares.txt
SPARE_STAGE_DEFS ?= $(addprefix $(LAYOUT_DIR)/,6_spares.def 7_cts.def 8_route.def 8_eco.def)
SPARE_USED       ?=
SPARE_CHECK       = python3 scripts/spare_check.py --table $(SPARE_TABLE) $(addprefix --lef ,$(STREAM_LEFS))

check-spares: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	$(SPARE_CHECK) $(FINAL_DEF) $(addprefix --stage ,$(SPARE_STAGE_DEFS)) $(addprefix --used ,$(SPARE_USED)) \
	    > $(CHECK_DIR)/spares.log \
	    || { grep -E '^(FIGURE|REPORT|FAULT|FAIL)' $(CHECK_DIR)/spares.log; exit 1; }
	grep -E '^(spare check|FIGURE|REPORT|worst|safe|control|PASS)' $(CHECK_DIR)/spares.log

# Power of the full, partial and idle runs of each grade, one sign-off
# power run each, the three runs of a grade side by side, with the bench
# clocked at the grade's period
GRADES_matelasse            := matelasse matelasse_1g25
GRADES_matelasse_h512       := matelasse_h512
GRADE_CLOCKS_matelasse      := matelasse:0.8889 matelasse_1g25:0.8
GRADE_CLOCKS_matelasse_h512 := matelasse_h512:0.8
GRADES       := $(GRADES_$(LEVEL))
GRADE_CLOCKS := $(GRADE_CLOCKS_$(LEVEL))
check-power-ratios: $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_DIR); failed=0; for entry in $(GRADE_CLOCKS); do \
	    grade=$${entry%%:*}; period=$${entry#*:}; \
	    pids=""; for run in $(POWER_RUNS); do \
	        signoff run signoff/$$grade.toml --only power -D build=$(BUILD) \
	            -D workload="test=$$run +period_ns=$$period" -j 4 \
	            --out $(SIGNOFF_DIR)/power_$${grade}_$$run > $(SIGNOFF_DIR)/power_$${grade}_$$run.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; for pid in $$pids; do wait $$pid || failed=1; done; \
	    for run in $(POWER_RUNS); do tail -n 2 $(SIGNOFF_DIR)/power_$${grade}_$$run.log; done; \
	    python3 scripts/power_ratios.py --grade $$grade --full $(SIGNOFF_DIR)/power_$${grade}_workload/report.json \
	        --partial $(SIGNOFF_DIR)/power_$${grade}_partial/report.json \
	        --idle $(SIGNOFF_DIR)/power_$${grade}_idle/report.json || failed=1; \
	done; test $$failed -eq 0

# Instance power of the three runs of one grade by unit and clock-tree
# level, and by cell class, drive and threshold voltage, after
# check-power-ratios
POWER_GRADE ?= matelasse_1g25
power-trace: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	CHECK_LAYOUT=$(FINAL_DEF) CHECK_REPORT=$(CHECK_DIR)/power_pins.tsv \
	    $(LAYOUT) $(CHECK_DIR)/power_pins.log scripts/power_netlist.tcl > /dev/null
	python3 scripts/power_trace.py --pins $(CHECK_DIR)/power_pins.tsv \
	    $(foreach run,$(POWER_RUNS),--run $(run)=$(SIGNOFF_DIR)/power_$(POWER_GRADE)_$(run)/power/instances.tsv) \
	    --out $(CHECK_DIR)/power_trace_$(POWER_GRADE).tsv --classes $(CHECK_DIR)/power_classes_$(POWER_GRADE).tsv

# Setup endpoints at SS by class of path in each grade, on the final
# layout with the parasitics of that grade's sign-off run, for the run
# records
GRADE_SDCS_matelasse      := matelasse:constraints/matelasse_func.sdc matelasse_1g25:constraints/matelasse_func_1g25.sdc
GRADE_SDCS_matelasse_h512 := matelasse_h512:constraints/matelasse_func_1g25.sdc
GRADE_SDCS                := $(GRADE_SDCS_$(LEVEL))
path-classes: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR); for entry in $(GRADE_SDCS); do grade=$${entry%%:*}; \
	    CHECK_LAYOUT=$(FINAL_DEF) CHECK_SDC=$${entry#*:} CHECK_SPEF=$(SIGNOFF_DIR)/$$grade/parasitics/SS.spef \
	        $(LAYOUT) $(CHECK_DIR)/path_classes_$$grade.log scripts/path_classes.tcl > /dev/null \
	        || { tail -5 $(CHECK_DIR)/path_classes_$$grade.log; exit 1; }; \
	    grep -A 14 '^path classes:' $(CHECK_DIR)/path_classes_$$grade.log | head -n 15; \
	done

.PHONY: path-classes

# Every own check runs, and the target fails if any of them failed.
OWN_CHECKS := check-clock-tree check-cell-shares check-scan-shift check-control-x check-spares check-power-ratios
check-own:
	@failed=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "own check $$check failed"; }; \
	done; test $$failed -eq 0

# Each script must fail on its own bad input, and each RTL assertion must
# fire on its planted fault. The layout cases start from
# the tree before routing, since the edits leave new nets without wires.
# Two buffers ahead of one sink keep the skew at one derate under 80 ps and
# take the derated skew over it, which must be the clock check's one fault.
# A fix that uses the XNOR2 of spare_x7y3 must pass the spare check with
# the cells beyond 20 um reported once that spare is listed as used, and
# fail while it is not. A control-register cluster of the plain mix, and
# one whose nearby leaves hang on a clock gate, must fail it.
ABSTRACT_FAULTS := \
    'M3 is not blocked' \
    'M6 is not blocked' \
    'VDD has a shape on M8' \
    'adc_valid at (1.000' \
    'no pin dac_valid' \
    'the die is'

check-own-faults: $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/5_scan_stitch.odb $(VIEW_DIR)/$(TOP).lef $(FINAL_DEF) \
    check-abstract-pins-faults check-pin-table check-eco-faults
	@mkdir -p $(FAULT_DIR)
	FAULT_LAYOUT=$(LAYOUT_DIR)/7_cts.odb FAULT_OUTPUT=$(FAULT_DIR)/clock_tree_faults.odb \
	    $(LAYOUT) $(FAULT_DIR)/clock_tree_faults.log tests/cases/clock_tree_faults.tcl > /dev/null
	! CHECK_LAYOUT=$(FAULT_DIR)/clock_tree_faults.odb $(LAYOUT) $(FAULT_DIR)/clock_tree_check.log \
	    scripts/clock_tree_check.tcl > /dev/null
	grep FAULT $(FAULT_DIR)/clock_tree_check.log
	FAULT_BUFFERS=2 FAULT_LAYOUT=$(LAYOUT_DIR)/7_cts.odb FAULT_OUTPUT=$(FAULT_DIR)/clock_derate_fault.odb \
	    $(LAYOUT) $(FAULT_DIR)/clock_derate_fault.log tests/cases/clock_tree_faults.tcl > /dev/null
	! CHECK_LAYOUT=$(FAULT_DIR)/clock_derate_fault.odb $(LAYOUT) $(FAULT_DIR)/clock_derate_check.log \
	    scripts/clock_tree_check.tcl > /dev/null
	grep -E '^FAULT: clk_core derated skew .* is over 80 ps' $(FAULT_DIR)/clock_derate_check.log
	test $$(grep -c '^FAULT' $(FAULT_DIR)/clock_derate_check.log) -eq 1
	! CHECK_LAYOUT=$(LAYOUT_DIR)/7_cts.odb CHECK_SDC=tests/cases/clock_slew_limit.sdc $(LAYOUT) \
	    $(FAULT_DIR)/clock_slew_check.log scripts/clock_tree_check.tcl > /dev/null
	grep -m 3 'FAULT.*slew' $(FAULT_DIR)/clock_slew_check.log
	FAULT_LAYOUT=$(LAYOUT_DIR)/7_cts.odb FAULT_OUTPUT=$(FAULT_DIR)/spare_clock_fault.odb \
	    $(LAYOUT) $(FAULT_DIR)/spare_clock_fault.log tests/cases/spare_clock_fault.tcl > /dev/null
	! CHECK_LAYOUT=$(FAULT_DIR)/spare_clock_fault.odb $(LAYOUT) $(FAULT_DIR)/spare_clock_check.log \
	    scripts/clock_tree_check.tcl > /dev/null
	grep -E '^FAULT: clk_core skew .* is over 80 ps' $(FAULT_DIR)/spare_clock_check.log
	grep -F 'earliest spare_x7y2_flop_0/CLK' $(FAULT_DIR)/spare_clock_check.log
	FAULT_LAYOUT=$(LAYOUT_DIR)/7_cts.odb FAULT_OUTPUT=$(FAULT_DIR)/cell_share_faults.odb \
	    $(LAYOUT) $(FAULT_DIR)/cell_share_faults.log tests/cases/cell_share_faults.tcl > /dev/null
	! CHECK_LAYOUT=$(FAULT_DIR)/cell_share_faults.odb $(LAYOUT) $(FAULT_DIR)/cell_shares.log \
	    scripts/cell_shares.tcl > /dev/null
	grep FAULT $(FAULT_DIR)/cell_shares.log
	python3 tests/cases/scan_chain_faults.py $(LAYOUT_DIR)/5_scan_stitch.v $(FAULT_DIR)/scan_chain_faults.v
	! python3 scripts/scan_shift.py $(abspath $(FAULT_DIR))/scan_chain_faults.v --out $(abspath $(FAULT_DIR))/scan_shift
	python3 tests/cases/control_x_faults.py $(LAYOUT_DIR)/5_scan_stitch.v $(FAULT_DIR)/control_x_faults.v
	! python3 scripts/control_x_check.py $(abspath $(FAULT_DIR))/control_x_faults.v --out $(abspath $(FAULT_DIR))/control_x
	python3 scripts/power_ratios.py --grade matelasse --full tests/cases/power_full.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle.json
	! python3 scripts/power_ratios.py --grade matelasse --full tests/cases/power_full.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle_over.json
	! python3 scripts/power_ratios.py --grade matelasse --full tests/cases/power_full_over.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle.json > $(FAULT_DIR)/power_full_over.log
	grep -F 'FAULT: full-load standard-cell power is 11.7000 mW, over 11.6 mW at matelasse' $(FAULT_DIR)/power_full_over.log
	python3 scripts/power_ratios.py --grade matelasse_1g25 --full tests/cases/power_full_over.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle.json
	! python3 scripts/power_ratios.py --grade matelasse_1g25 --full tests/cases/power_full_over_1g25.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle.json > $(FAULT_DIR)/power_full_over_1g25.log
	grep -F 'FAULT: full-load standard-cell power is 13.1000 mW, over 13.0 mW at matelasse_1g25' \
	    $(FAULT_DIR)/power_full_over_1g25.log
	! python3 scripts/power_ratios.py --grade matelasse --full tests/cases/power_full.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle_no_macro.json
	python3 scripts/power_ratios.py --grade matelasse_1g25 --full tests/cases/power_full_period.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle.json
	! python3 scripts/power_ratios.py --grade matelasse_1g25 --full tests/cases/power_full_wrong_run.json \
	    --partial tests/cases/power_partial.json --idle tests/cases/power_idle.json > $(FAULT_DIR)/power_wrong_run.log
	grep -F 'did not measure the run test=workload (50.00 mW on the run test=partial +period_ns=0.8' \
	    $(FAULT_DIR)/power_wrong_run.log
	python3 scripts/assertion_faults.py --cases tests/cases/assertion_faults.tsv \
	    --out $(abspath $(FAULT_DIR))/assertions --jobs 3
	python3 tests/cases/abstract_faults.py $(VIEW_DIR)/$(TOP).lef $(FAULT_DIR)/abstract_faults.lef
	! CHECK_LEF=$(FAULT_DIR)/abstract_faults.lef $(LAYOUT) $(FAULT_DIR)/check_abstract.log \
	    scripts/check_abstract.tcl > /dev/null
	@for fault in $(ABSTRACT_FAULTS); do \
	    grep -q -F "$$fault" $(FAULT_DIR)/check_abstract.log || { echo "fault not found: $$fault"; exit 1; }; \
	done
	python3 tests/cases/spare_faults.py $(FINAL_DEF) $(SPARE_TABLE) $(FAULT_DIR)
	! $(SPARE_CHECK) $(FAULT_DIR)/spare_cluster_removed.def > $(FAULT_DIR)/spare_cluster_removed.log
	grep -E '^FAULT: spare distance .* is over 20 um' $(FAULT_DIR)/spare_cluster_removed.log
	! $(SPARE_CHECK) $(FAULT_DIR)/spare_input_floating.def > $(FAULT_DIR)/spare_input_floating.log
	grep -F 'FAULT: floating input spare_x0y0_flop_0/CLK' $(FAULT_DIR)/spare_input_floating.log
	! $(SPARE_CHECK) $(FAULT_DIR)/spare_share_excess.def > $(FAULT_DIR)/spare_share_excess.log
	grep -E '^FAULT: spare share with tie cells .* is over 3 %' $(FAULT_DIR)/spare_share_excess.log
	$(SPARE_CHECK) --used $(FAULT_DIR)/spare_used.txt $(FAULT_DIR)/spare_xnor_used.def > $(FAULT_DIR)/spare_xnor_used.log
	grep -E '^REPORT: spare distance .* is over 20 um' $(FAULT_DIR)/spare_xnor_used.log
	! $(SPARE_CHECK) $(FAULT_DIR)/spare_xnor_used.def > $(FAULT_DIR)/spare_xnor_unlisted.log
	grep -F 'FAULT: spare_x7y3_gate_11 changed' $(FAULT_DIR)/spare_xnor_unlisted.log
	! $(SPARE_CHECK) --table $(FAULT_DIR)/spare_control_mix.txt $(FAULT_DIR)/spare_control_mix.def \
	    > $(FAULT_DIR)/spare_control_mix.log
	grep -E '^FAULT: control-register cluster \S+ holds 2 flip-flops, 1 AO21' $(FAULT_DIR)/spare_control_mix.log
	! $(SPARE_CHECK) $(FAULT_DIR)/spare_leaf_gated.def > $(FAULT_DIR)/spare_leaf_gated.log
	grep -E '^FAULT: no free-running leaf of clk_core within 10 um of ' $(FAULT_DIR)/spare_leaf_gated.log
	python3 tests/cases/spare_scan_fault.py $(FINAL_NETLIST) $(FAULT_DIR)/spare_scan_fault.v
	! python3 scripts/scan_shift.py $(abspath $(FAULT_DIR))/spare_scan_fault.v \
	    --out $(abspath $(FAULT_DIR))/spare_scan_shift > $(FAULT_DIR)/spare_scan_shift.log
	grep -F 'FAULT: spare flop spare_x7y2_flop_0 is clocked' $(FAULT_DIR)/spare_scan_shift.log

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

FORMAL_DIR        := $(BUILD)/formal
LANE_SUM_PROOF    := formal/tap_lane_sum_mutant.sby
LANE_SUM_SOURCES  := $(LANE_SUM_PROOF) formal/tap_lane_mutant.py formal/*.sv rtl/tap_lane.sv \
                     rtl/sample_history.sv rtl/antenna_combiner.sv rtl/clock_gate.sv \
                     rtl/regfile_32x46.sv rtl/sram_256x32.sv
LANE_SUM_MUTANT   := product_tap[2]
LANE_SUM_FAULT    ?= product_slot & product_active & product_tap[2] & product_enable

.PHONY: proof-lane-sum proof-lane-sum-outputs proof-lane-sum-fault

# $(call lane_sum_proof,TASK,CONDITION,RUN_DIR): a copy of lane 1 that also
# loads the mutant's lane sums on CONDITION, and the proof's TASK on it
define lane_sum_proof
	@mkdir -p $(3)
	python3 formal/tap_lane_mutant.py rtl/tap_lane.sv $(3)/tap_lane_mutant.sv --condition '$(2)'
	cd formal && LANE_SUM_MUTANT=$(abspath $(3))/tap_lane_mutant.sv \
	    sby -f -d $(abspath $(3))/$(1) $(notdir $(LANE_SUM_PROOF)) $(1) > $(abspath $(3))/$(1).log 2>&1 || true
	grep -E 'summary|DONE' $(3)/$(1).log
endef

# The lane sums that the combiner takes must equal the mutant's.
proof-lane-sum: $(LANE_SUM_SOURCES)
	$(call lane_sum_proof,reads,$(LANE_SUM_MUTANT),$(FORMAL_DIR)/lane_sum)
	grep -q 'DONE (PASS' $(FORMAL_DIR)/lane_sum/reads.log

# The lane's own outputs differ from the mutant's, in cycles that the
# combiner does not read.
proof-lane-sum-outputs: $(LANE_SUM_SOURCES)
	$(call lane_sum_proof,outputs,$(LANE_SUM_MUTANT),$(FORMAL_DIR)/lane_sum)
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/lane_sum/outputs.log

# A sum that is not loaded when the path-1 tap of its antenna is disabled
# reaches the combiner stale, so it must give a counterexample.
proof-lane-sum-fault: $(LANE_SUM_SOURCES)
	$(call lane_sum_proof,reads,$(LANE_SUM_FAULT),$(FORMAL_DIR)/lane_sum_fault)
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/lane_sum_fault/reads.log
	grep -q 'failed assertion tap_lane_sum_reads.sums_taken_equal' $(FORMAL_DIR)/lane_sum_fault/reads.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: picture spare-picture

# The routed layout for the README, and the same layout with its spare
# clusters marked, in files of each level
PICTURE_SUFFIX_matelasse      :=
PICTURE_SUFFIX_matelasse_h512 := _h512
PICTURE_SUFFIX                := $(PICTURE_SUFFIX_$(LEVEL))
picture: $(FINAL_DEF)
	@mkdir -p doc/images
	DEF=$(FINAL_DEF) PNG=doc/images/routed$(PICTURE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/picture.log; exit 1; }

spare-picture: $(FINAL_DEF)
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/spare_picture.py $(FINAL_DEF) --table $(SPARE_TABLE) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --out doc/images/spares$(PICTURE_SUFFIX).png

# ----------------------------------------------------------------------------
# Abstract against the release 1.7 pin table
# ----------------------------------------------------------------------------

# The LEF must have the die and every signal pin shape of the committed pin
# table, and keep each pin on the edge and layer, and in the order along
# that edge, that the pin plan gives it. Its supply pins and blockages are
# held to the layout by scripts/check_abstract.tcl.
PIN_CHECK      := python3 scripts/abstract_table.py --pins $(PIN_TABLE) --plan $(PIN_PLAN)
MOVED_PIN      := adc_valid
SWAPPED_FIRST  := dac_i[0]
SWAPPED_SECOND := dac_i[1]

.PHONY: check-abstract-pins check-abstract-pins-faults check-pin-table

check-abstract-pins: $(VIEW_DIR)/$(TOP).lef
	$(PIN_CHECK) $<

# Each copy must fail with its own fault: the moved pin on its shape alone,
# the same pin on the north edge on its edge, and two neighbours of the east
# edge on their order.
check-abstract-pins-faults: $(VIEW_DIR)/$(TOP).lef
	@mkdir -p $(FAULT_DIR)
	python3 tests/cases/pin_faults.py $< $(FAULT_DIR) $(MOVED_PIN) '$(SWAPPED_FIRST)' '$(SWAPPED_SECOND)'
	! $(PIN_CHECK) $(FAULT_DIR)/moved_pin.lef > $(FAULT_DIR)/moved_pin.log
	grep -E '^FAULT: pin $(MOVED_PIN) is .* in the LEF, .* in the pin table$$' $(FAULT_DIR)/moved_pin.log
	test $$(grep -c '^FAULT' $(FAULT_DIR)/moved_pin.log) -eq 1
	! $(PIN_CHECK) $(FAULT_DIR)/wrong_edge.lef > $(FAULT_DIR)/wrong_edge.log
	grep -F 'FAULT: pin $(MOVED_PIN) is on the north edge, the plan puts it on the west edge' \
	    $(FAULT_DIR)/wrong_edge.log
	! $(PIN_CHECK) $(FAULT_DIR)/swapped_pins.lef > $(FAULT_DIR)/swapped_pins.log
	grep -F 'FAULT: pins out of order on the east edge, south to north: $(SWAPPED_SECOND) stands before $(SWAPPED_FIRST)' \
	    $(FAULT_DIR)/swapped_pins.log

# The committed table must be what the generator writes from the floorplan
# before its pins, which the floorplan stage also writes.
check-pin-table: $(LAYOUT_DIR)/1_floorplan.odb
	@mkdir -p $(CHECK_DIR)
	$(call pin_table,$(CHECK_DIR)/$(notdir $(PIN_TABLE))) > $(CHECK_DIR)/pin_table.log
	@if diff -u $(PIN_TABLE) $(CHECK_DIR)/$(notdir $(PIN_TABLE)) > $(CHECK_DIR)/pin_table.diff; then \
	    echo "PASS: $(PIN_TABLE) equals the table written from $(LAYOUT_DIR)/1_macros.def"; \
	else \
	    head -20 $(CHECK_DIR)/pin_table.diff; \
	    echo "FAIL: $(PIN_TABLE) differs from the table written from $(LAYOUT_DIR)/1_macros.def"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Metal-only changes on the 1.7 base
# ----------------------------------------------------------------------------

# Release 1.7 is the base of the next metal-only change, and a change starts
# from its final DEF, whose md5 this is.
BASE_DEF_MD5 := c7b4eef1
ECO_BUILD    := $(BUILD)/eco

.PHONY: check-base eco-cones eco-map check-eco-map check-eco-faults check-eco-names
.PHONY: eco-connect eco-route eco-finish check-eco-spares eco-timing eco-test-change

check-base: $(FINAL_DEF)
	@md5=$$(md5sum $(FINAL_DEF) | cut -c1-8); \
	if [ "$$md5" = "$(BASE_DEF_MD5)" ]; then echo "PASS: base DEF md5 begins $$md5"; \
	else echo "FAIL: base DEF md5 begins $$md5, not $(BASE_DEF_MD5)"; exit 1; fi

# New registers of a change and registers that read more, from the
# synthesized netlist of its RTL against the netlist of the base
ECO_NETLIST ?=
ECO_CONES   ?= $(ECO_BUILD)/cones.txt
eco-cones: $(FINAL_NETLIST)
	@test -n "$(ECO_NETLIST)" || { echo "FAIL: ECO_NETLIST must name the synthesized netlist of the change"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	python3 eco/patch_cells.py --report $(ECO_NETLIST) $(FINAL_NETLIST) --out $(ECO_CONES)

# Spare map of a change from the final DEF and the spare table of the base.
# The test change of three control-register bits is the default, and its
# map must come out clean.
ECO_TEST_LOGIC := tests/cases/spare_map_logic.txt
ECO_LOGIC      ?= $(ECO_TEST_LOGIC)
ECO_MAP_CONES  ?= tests/cases/spare_map_cones.txt
ECO_MAP        := $(ECO_BUILD)/spare_map.tsv
ECO_ESTIMATE   := $(ECO_BUILD)/estimate.txt
SPARE_MAP       = python3 eco/spare_map.py $(FINAL_DEF) --spares $(SPARE_TABLE) --logic $(ECO_LOGIC)

$(eval $(call stamp,eco_map,$(FINAL_DEF) $(SPARE_TABLE) $(ECO_LOGIC) $(ECO_MAP_CONES) eco/spare_map.py))
$(ECO_MAP): $(STAMP_DIR)/eco_map.md5
	@mkdir -p $(ECO_BUILD)
	$(SPARE_MAP) --cones $(ECO_MAP_CONES) --out $(ECO_MAP) --estimate $(ECO_ESTIMATE)

eco-map: $(ECO_MAP)

check-eco-map: eco-map check-eco-names
	@echo "PASS: eco/spare_map.py maps $(ECO_LOGIC) onto the spares of $(FINAL_DEF)"

# The base check must fail on a changed DEF, and the map's generator on a
# cone report that names a register the map lacks.
check-eco-faults: $(FINAL_DEF)
	@mkdir -p $(FAULT_DIR)
	sed '0,/^COMPONENTS /s/^COMPONENTS .*/&\n# changed/' $(FINAL_DEF) > $(FAULT_DIR)/base_changed.def
	! $(MAKE) --no-print-directory check-base FINAL_DEF=$(FAULT_DIR)/base_changed.def > $(FAULT_DIR)/base.log
	grep -E '^FAIL: base DEF md5 begins' $(FAULT_DIR)/base.log
	! $(SPARE_MAP) --cones tests/cases/spare_map_cones_fault.txt --out $(FAULT_DIR)/spare_map.tsv \
	    2> $(FAULT_DIR)/spare_map.log
	grep -F "flip-flops differ from the new registers" $(FAULT_DIR)/spare_map.log

# The logic may name the base only by pins of kept registers and ports, so
# that it holds through a new synthesis of the same RTL. The RTL is
# synthesized again in folders of its own, once as the base is and once
# with the constraints of the other grade, which numbers the gates apart,
# and every name must be found in both netlists. A copy of the test logic
# with a register bit that does not exist, a clock leaf of the layout and
# the decode gate by its instance name must fail on both. That instance is
# the gate of the base in the first netlist, and its name is refused all
# the same, since no synthesis keeps it.
ECO_NAMES_DIR := $(ECO_BUILD)/names
CHECK_NAMES    = python3 eco/check_names.py
check-eco-names: $(ECO_LOGIC) $(ECO_TEST_LOGIC)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_NAMES_DIR)/same > /dev/null
	$(MAKE) --no-print-directory synth BUILD=$(ECO_NAMES_DIR)/other_grade FUNC_SDC=constraints/matelasse_func.sdc > /dev/null
	$(CHECK_NAMES) $(ECO_NAMES_DIR)/same/synth/$(TOP).v --logic $(ECO_LOGIC)
	$(CHECK_NAMES) $(ECO_NAMES_DIR)/other_grade/synth/$(TOP).v --logic $(ECO_LOGIC)
	@mkdir -p $(FAULT_DIR)
	sed -e 's/access_write_data\[13\]/access_write_data[33]/' \
	    -e 's/^gate  high_clear .*/net   high_clear    _27083_\/Y/' $(ECO_TEST_LOGIC) > $(FAULT_DIR)/names_fault.txt
	echo 'leaf  spare_x3y2  clknet_leaf_31_clk_core' >> $(FAULT_DIR)/names_fault.txt
	! $(CHECK_NAMES) $(ECO_NAMES_DIR)/same/synth/$(TOP).v --logic $(FAULT_DIR)/names_fault.txt > $(FAULT_DIR)/names_fault.log
	grep -F 'FAULT: no cell u_table_access.access_write_data[33]$$_DFFE_PP_ (net data_13)' $(FAULT_DIR)/names_fault.log
	grep -F 'FAULT: _27083_ (AND3x1_ASAP7_75t_R) is not a register that synthesis keeps' $(FAULT_DIR)/names_fault.log
	grep -F 'FAULT: leaf clknet_leaf_31_clk_core of spare_x3y2 is a net of the layout' $(FAULT_DIR)/names_fault.log
	! $(CHECK_NAMES) $(ECO_NAMES_DIR)/other_grade/synth/$(TOP).v --logic $(FAULT_DIR)/names_fault.txt \
	    > $(FAULT_DIR)/names_fault_other_grade.log
	test $$(grep -c '^FAULT' $(FAULT_DIR)/names_fault_other_grade.log) -eq 3

# Stages of a change on the routed base, each in $(ECO_BUILD) from the one
# before. The scripts take their folders from BUILD.
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_LOG_DIR    := $(ECO_BUILD)/logs
ECO_FINAL_DEF  := $(ECO_BUILD)/final/$(TOP).def

# $(call eco_stage,LOG,SCRIPT)
eco_stage = BUILD=$(ECO_BUILD) $(LAYOUT) $(ECO_LOG_DIR)/$(1).log eco/$(2).tcl > /dev/null \
    || { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }

$(eval $(call stamp,eco_connect,$(ECO_MAP) eco/connect.tcl eco/change_log.tcl $(LAYOUT_DIR)/9_finish.odb))
$(ECO_LAYOUT_DIR)/10_connect.odb: $(STAMP_DIR)/eco_connect.md5
	@mkdir -p $(ECO_LOG_DIR)
	ECO_START=$(LAYOUT_DIR)/9_finish.odb ECO_MAP=$(ECO_MAP) $(call eco_stage,10_connect,connect)
	grep '^connect:' $(ECO_LOG_DIR)/10_connect.log

# Every changed net is routed again, and the router must leave no violation.
$(eval $(call stamp,eco_route,$(ECO_LAYOUT_DIR)/10_connect.odb eco/route.tcl eco/splice.py))
$(ECO_LAYOUT_DIR)/11_route.def: $(STAMP_DIR)/eco_route.md5
	$(call eco_stage,11_route,route)
	@violations=$$(grep -c 'violation type' $(ECO_LAYOUT_DIR)/11_route_drc.rpt || true); \
	echo "route: $$(wc -l < $(ECO_LAYOUT_DIR)/10_connect_nets.txt) nets routed again, $$violations violations left"; \
	test $$violations -eq 0
	python3 eco/splice.py $(ECO_LAYOUT_DIR)/10_connect.def $(ECO_LAYOUT_DIR)/11_route_scratch.def \
	    $(ECO_LAYOUT_DIR)/10_connect_nets.txt --pin-order $(ECO_LAYOUT_DIR)/10_connect_pins.txt --out $@

$(eval $(call stamp,eco_finish,$(ECO_LAYOUT_DIR)/11_route.def eco/finish.tcl))
$(ECO_FINAL_DEF): $(STAMP_DIR)/eco_finish.md5
	$(call eco_stage,12_finish,finish)
	$(call merge_gds,$@,$(ECO_BUILD)/final/$(TOP).gds,$(ECO_LOG_DIR)/merge_gds.log)

eco-connect: $(ECO_LAYOUT_DIR)/10_connect.odb
eco-route:   $(ECO_LAYOUT_DIR)/11_route.def
eco-finish:  $(ECO_FINAL_DEF)

# The changed layout against the spare table, with the spares of the map
# listed as used
ECO_USED := $(ECO_BUILD)/spares_used.txt
check-eco-spares: $(ECO_FINAL_DEF)
	awk '!/^#/ && $$1 != "move" { print $$3 }' $(ECO_MAP) > $(ECO_USED)
	$(SPARE_CHECK) $(ECO_FINAL_DEF) --used $(ECO_USED) > $(ECO_BUILD)/spares.log \
	    || { grep -E '^(FIGURE|REPORT|FAULT|FAIL)' $(ECO_BUILD)/spares.log; exit 1; }
	grep -E '^(FIGURE spare_(clusters|distance|cells_beyond)|REPORT|PASS)' $(ECO_BUILD)/spares.log

# Setup and hold of the changed layout at 800 ps, by the sign-off timing on
# parasitics extracted from its DEF, and at the endpoints of the change
ECO_SIGNOFF_DIR := $(ECO_BUILD)/signoff
eco-timing: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_SIGNOFF_DIR)
	signoff run signoff/matelasse_1g25.toml --only slack -D build=$(ECO_BUILD) -j 4 \
	    --out $(ECO_SIGNOFF_DIR)/slack_1g25 > $(ECO_SIGNOFF_DIR)/slack_1g25.log 2>&1 \
	    || { tail -5 $(ECO_SIGNOFF_DIR)/slack_1g25.log; exit 1; }
	grep -E '^(PASS|FAIL|figures)' $(ECO_SIGNOFF_DIR)/slack_1g25.log
	python3 eco/change_slack.py $(ECO_SIGNOFF_DIR)/slack_1g25/timing --map $(ECO_MAP)

# The test change on the base, from its map to timing
eco-test-change: check-eco-map eco-finish check-eco-spares eco-timing

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The base's synthesized netlist must be that of release 1.7, so that its
# layout, and with it the final DEF of check-base, stays that of the
# release.
BASE_NETLIST_MD5 := e971ab5d

.PHONY: check-base-netlist check-ports check-level-faults

check-base-netlist: $(NETLIST)
	@md5=$$(md5sum $(NETLIST) | cut -c1-8); \
	if [ "$$md5" = "$(BASE_NETLIST_MD5)" ]; then echo "PASS: base netlist md5 begins $$md5, that of release 1.7"; \
	else echo "FAIL: base netlist md5 begins $$md5, not $(BASE_NETLIST_MD5)"; exit 1; fi

# The derivative must have the base's ports, in order, direction and width.
H512_NETLIST := $(BUILD)/h512/synth/matelasse_h512.v
check-ports: $(NETLIST)
	$(MAKE) --no-print-directory h512-synth
	python3 scripts/port_compare.py $(NETLIST) $(H512_NETLIST)

# The netlist check must fail on a changed copy of the netlist, and the port
# comparison on a copy of the derivative with one port a bit wider.
check-level-faults: $(NETLIST)
	$(MAKE) --no-print-directory h512-synth
	@mkdir -p $(FAULT_DIR)
	sed '2s/^/\/\/ changed\n/' $(NETLIST) > $(FAULT_DIR)/netlist_changed.v
	! $(MAKE) --no-print-directory check-base-netlist NETLIST=$(FAULT_DIR)/netlist_changed.v > $(FAULT_DIR)/netlist.log
	grep -E '^FAIL: base netlist md5 begins' $(FAULT_DIR)/netlist.log
	sed 's/^\(\s*input \)\[11:0\] adc_i;/\1[12:0] adc_i;/' $(H512_NETLIST) > $(FAULT_DIR)/ports_wider.v
	! python3 scripts/port_compare.py $(NETLIST) $(FAULT_DIR)/ports_wider.v > $(FAULT_DIR)/ports.log
	grep -F 'FAULT: port adc_i is input 13 in matelasse_h512, input 12 in matelasse' $(FAULT_DIR)/ports.log

# From a clean build to GDS and the views, the sign-off command on every
# configuration side by side, and the own scripts. The base's make signoff
# also builds the derivative in $(BUILD)/h512 and signs it off, so that it
# covers all three configurations. Everything runs; the target fails if
# anything failed.
SIGNOFF_CONFIGS_matelasse      := matelasse:$(BUILD) matelasse_1g25:$(BUILD) matelasse_h512:$(BUILD)/h512
SIGNOFF_CONFIGS_matelasse_h512 := matelasse_h512:$(BUILD)
SIGNOFF_LEVELS_matelasse       := h512-finish h512-views
SIGNOFF_STEPS_matelasse        := check-base check-base-netlist check-ports eco-test-change check-own \
                                  check-own-faults check-level-faults h512-level-checks
SIGNOFF_STEPS_matelasse_h512   := level-checks
SIGNOFF_THREADS                := 5

# The derivative's own scripts, with its LEF and pin table checks and their
# bad-input cases
level-checks: check-own check-abstract-pins-faults check-pin-table check-floorplan

signoff: finish views $(SIGNOFF_LEVELS_$(LEVEL))
	@mkdir -p $(SIGNOFF_DIR); failed=0; pids=""; \
	for entry in $(SIGNOFF_CONFIGS_$(LEVEL)); do \
	    config=$${entry%%:*}; \
	    signoff run signoff/$$config.toml -D build=$${entry#*:} -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$$config \
	        > $(SIGNOFF_DIR)/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || failed=1; done; \
	for entry in $(SIGNOFF_CONFIGS_$(LEVEL)); do \
	    config=$${entry%%:*}; \
	    grep -E '^(FAIL|ERROR|OPEN|SIGNOFF) ' $(SIGNOFF_DIR)/$$config.log || tail -n 5 $(SIGNOFF_DIR)/$$config.log; \
	done; \
	for check in $(SIGNOFF_STEPS_$(LEVEL)); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "$$check failed"; }; \
	done; \
	test $$failed -eq 0

.PHONY: level-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command of the README. The function checks of both levels run
# beside the layout steps, each step runs even when an earlier one failed,
# and the last line counts the passed and failed steps.
SIGNOFF_CONFIG := signoff/matelasse.toml
CI_STEPS := ci-layout ci-equivalence ci-early ci-floorplan-faults

ci:
	@mkdir -p $(BUILD)/signoff; passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-function > $(BUILD)/signoff/ci_function.log 2>&1 & function=$$!; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	if wait $$function; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "CI step ci-function failed"; fi; \
	cat $(BUILD)/signoff/ci_function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The testbench, coverage and mutants of the base and of the derivative,
# side by side
ci-function:
	@mkdir -p $(BUILD)/signoff; failed=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function \
	    > $(BUILD)/signoff/function.log 2>&1 & base=$$!; \
	signoff run signoff/matelasse_h512.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(BUILD)/signoff/function_h512 > $(BUILD)/signoff/function_h512.log 2>&1 & derivative=$$!; \
	wait $$base || failed=1; wait $$derivative || failed=1; \
	cat $(BUILD)/signoff/function.log $(BUILD)/signoff/function_h512.log; test $$failed -eq 0

ci-layout: place ci-flow h512-place h512-ci-flow

ci-equivalence: equivalence h512-equivalence

# The constraints of the base's two grades and of the derivative on their
# placed designs, side by side, and the lock with the limits of every
# configuration
ci-early: ci-flow h512-ci-flow
	@mkdir -p $(BUILD)/signoff; failed=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_scan_stitch.def -j 3 --out $(BUILD)/signoff/early \
	    > $(BUILD)/signoff/early.log 2>&1 & first=$$!; \
	signoff run signoff/matelasse_1g25.toml --early $(LAYOUT_DIR)/5_scan_stitch.def -j 3 \
	    --out $(BUILD)/signoff/early_1g25 > $(BUILD)/signoff/early_1g25.log 2>&1 & second=$$!; \
	signoff run signoff/matelasse_h512.toml --early $(BUILD)/h512/layout/5_scan_stitch.def -j 3 \
	    --out $(BUILD)/signoff/early_h512 > $(BUILD)/signoff/early_h512.log 2>&1 & third=$$!; \
	wait $$first || failed=1; wait $$second || failed=1; wait $$third || failed=1; \
	cat $(BUILD)/signoff/early.log $(BUILD)/signoff/early_1g25.log $(BUILD)/signoff/early_h512.log; \
	test $$failed -eq 0
	signoff run signoff/matelasse_1g25.toml --only lock --out $(BUILD)/signoff/lock_1g25

ci-floorplan-faults: check-floorplan-faults h512-check-floorplan-faults

.PHONY: ci ci-function $(CI_STEPS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(LOG_DIR) $(STAMP_DIR) $(BUILD)/equivalence $(BUILD)/final \
	    $(VIEW_DIR) $(BUILD)/timing_model

FORCE:
