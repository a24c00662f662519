# Kwango-SAR build

include tools/tools.mk

SHELL := /bin/bash
BUILD ?= build
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kwango/base
STAMPS := $(BUILD)/stamps
HANDOFF := $(BUILD)/kwango

# DESIGN names the sources: the frozen RTL of Release 1.0 by default, or a
# patched copy (release.mk)
DESIGN ?= design.json
SOURCE_ROOT := $(patsubst %/,%,$(dir $(DESIGN)))
SIGNOFF_NAME ?= kwango
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FUNC_SDC := constraints/kwango_func.sdc
SHIFT_SDC := constraints/kwango_shift.sdc
FLOW_SDC := constraints/kwango_flow.sdc constraints/kwango_layout_clocks.sdc
FLOW_FILES := flow/config.mk flow/backend.mk flow/release.mk $(wildcard flow/*.tcl) $(FUNC_SDC) $(FLOW_SDC)

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(FLOW_WORK)) KWANGO_NETLIST=$(abspath $(BUILD)/synth/kwango.v) \
    $(FLOW_TOOL_VARS) $(FLOW_LAYOUT_VARS)

.PHONY: all ci release-sources route flow-timing signoff signoff-layout power-by-supply drc-extra handoff own-checks synth floorplan place equivalence early check-floorplan check-constraints report-place picture clean FORCE function reset-x print-ci-targets print-ci-lane-function print-ci-lane-layout
all: ci

# CI: two lanes side by side (scripts/ci_lanes.sh), each target its own pass
# or fail. The function lane is the sign-off command's design, testbench,
# coverage and mutant checks; the layout lane takes the rest in order.
CI_LANE_FUNCTION := release-function
CI_LANE_LAYOUT := release-synth release-floorplan release-place release-check-floorplan release-check-constraints \
    release-early release-equivalence release-reset-x
CI_TARGETS := $(CI_LANE_FUNCTION) $(CI_LANE_LAYOUT)
ci:
	$(MAKE) --no-print-directory release-sources
	RELEASE_READY=1 scripts/ci_lanes.sh $(BUILD)/ci

print-ci-targets:
	@echo $(CI_TARGETS)
print-ci-lane-function:
	@echo $(CI_LANE_FUNCTION)
print-ci-lane-layout:
	@echo $(CI_LANE_LAYOUT)

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# $(call stamp,NAME,FILES) makes $(STAMPS)/NAME.sum from the files' content
# and rewrites it only when the sum differs.
# The Makefile and the tool include count among them, so a changed command
# line redoes the stage too.
define stamp
$(STAMPS)/$(1).sum: FORCE $(filter $(STAMPS)/%,$(2))
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(DESIGN)))
synth: $(BUILD)/synth/kwango.v
$(BUILD)/synth/kwango.v: $(STAMPS)/synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(RTL_FILES))
	mkdir -p $(HANDOFF) && cp $@ $(HANDOFF)/synth.v
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/synth.log

# Floorplan: pad ring, macros, rows, power grid, scan flops
$(eval $(call stamp,floorplan,$(STAMPS)/synth.sum $(FLOW_FILES) tools/tools.mk Makefile))
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(BUILD)/synth/kwango.v
	rm -rf $(RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/kwango.v $(RESULTS)/1_2_yosys.v
	cat $(FUNC_SDC) $(FLOW_SDC) > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }

# Placement: global placement, with the scan chains stitched after its
# first pass, then repair of slew and load, and legal places
$(eval $(call stamp,place,$(STAMPS)/floorplan.sum))
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(FLOW) do-place > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	mkdir -p $(HANDOFF) && cp $(RESULTS)/3_place.def $(HANDOFF)/placed.def

# Checks of the placed design
PLACED := PLACED_DEF=$(HANDOFF)/placed.def

check-floorplan: place
	$(PLACED) openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(MISS|ok|chain|check_)' $(BUILD)/check_floorplan.log; exit $$status

check-constraints: place
	for mode in func shift; do \
	    $(PLACED) MODE=$$mode openroad -exit -no_init scripts/check_constraints.tcl > $(BUILD)/check_constraints_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(MISS|func|shift|check_)' $(BUILD)/check_constraints_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

report-place: place
	mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	    $(PLACED) REPORTS=$(BUILD)/reports CORNER=$$corner openroad -exit -no_init scripts/report_placement.tcl \
	        > $(BUILD)/reports/placement_$$corner.log 2>&1 || exit 1; \
	    grep -E '(setup|hold|R9|R10|R11).*(corner|slack)' $(BUILD)/reports/placement_$$corner.log; \
	done

picture: place
	$(PLACED) PICTURE=doc/images/placement.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl \
	    > $(BUILD)/picture.log 2>&1
	$(PLACED) PICTURE=doc/images/congestion.png CONGESTION=1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/picture.tcl > $(BUILD)/congestion.log 2>&1

# Early sign-off on the placed layout
$(eval $(call stamp,early,$(STAMPS)/place.sum $(FUNC_SDC) $(SHIFT_SDC) $(wildcard signoff/$(SIGNOFF_NAME)*.toml) signoff/kwango.limits.toml))
early: $(BUILD)/signoff/early.done
$(BUILD)/signoff/early.done: $(STAMPS)/early.sum $(RESULTS)/3_place.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(HANDOFF)/placed.def --out $(BUILD)/signoff/early
	touch $@

# Equivalence of the placed, scan-stitched netlist with the RTL
$(eval $(call stamp,equivalence,$(STAMPS)/place.sum $(STAMPS)/synth.sum $(EQUIV_INPUTS)))
equivalence: $(BUILD)/equivalence.done
$(BUILD)/equivalence.done: $(STAMPS)/equivalence.sum $(RESULTS)/3_place.odb
	$(call prove_equal,$(BUILD)/equivalence,$(RESULTS)/3_place.v,$(BUILD)/synth/stages,$(RTL_FILES))
	touch $@

# Function: the sign-off run of the design and testbench checks
# With ten cores the testbench's simulator build and the mutants' run side by
# side (four cores each, and one for the mutants' model proof); with eight
# the second waits for the first, about 7 minutes.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
FUNCTION_CORES ?= 10
function:
	signoff run signoff/$(SIGNOFF_NAME).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(FUNCTION_CORES)

# Four-state reset check: no control output of the chip is unknown after reset
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach sram,1024x64 1024x32 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(sram)_c2_bm_bist.v)
reset-x:
	mkdir -p $(BUILD)/reset_x
	printf '%s\n' $(RTL_FILES) $(KIT_MODELS) $(SOURCE_ROOT)/tests/reset_x/reset_x_tb.sv > $(BUILD)/reset_x/files.f
	$(call simulate_four_state,$(BUILD)/reset_x/files.f,reset_x_tb,$(BUILD)/reset_x/sim.log) || true
	grep -E '^RESET-X' $(BUILD)/reset_x/sim.log
	grep -q '^RESET-X PASS' $(BUILD)/reset_x/sim.log

# Clock tree, routing and the final database
$(eval $(call stamp,route,$(STAMPS)/place.sum $(SHIFT_SDC)))
route: $(RESULTS)/6_final.def
$(RESULTS)/6_final.def: $(STAMPS)/route.sum $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) do-cts > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	    KWANGO_SHIFT_SDC="$(addprefix $(CURDIR)/,$(SHIFT_SDC) constraints/kwango_layout_clocks.sdc)" >> $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	$(FLOW) do-route do-finish >> $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	mkdir -p $(HANDOFF) && cp $(RESULTS)/6_final.v $(HANDOFF)/final.v

include flow/finish.mk
include flow/release.mk

# Worst slack of the final layout as the flow's timer sees it, in each mode
# at the slow and the fast corner, for the correlation with sign-off
MODE_SDC_func := $(FUNC_SDC) constraints/kwango_layout_clocks.sdc
MODE_SDC_shift := $(SHIFT_SDC) constraints/kwango_layout_clocks.sdc
flow-timing: route
	mkdir -p $(BUILD)/reports
	for mode in func shift; do for corner in slow fast; do \
	    sdc="$(addprefix $(CURDIR)/,$(MODE_SDC_func))"; \
	    test $$mode = shift && sdc="$(addprefix $(CURDIR)/,$(MODE_SDC_shift))"; \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_modes.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner} \
	        KWANGO_MODE=$$mode KWANGO_MODE_SDC="$$sdc" CORNERS=$$corner \
	        > $(BUILD)/reports/flow_timing_$${mode}_$${corner}.log 2>&1 || exit 1; \
	    echo "$$mode $$corner: $$(grep -h '^worst slack' $(BUILD)/reports/flow_timing_$${mode}_$${corner}.log | tr '\n' ' ')"; \
	done; done

# Own checks of the final layout, beside the sign-off run
CHECKS := $(BUILD)/checks
own-checks: gds
	mkdir -p $(CHECKS)
	status=0; \
	for mode in func shift; do for corner in slow typ fast; do \
	    DEF=$(HANDOFF)/final.def CORNER=$$corner MODE=$$mode openroad -exit -no_init scripts/clock_report.tcl \
	        > $(CHECKS)/clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(MISS|clock_report)' $(CHECKS)/clock_$${mode}_$${corner}.log; \
	done; done; \
	python3 scripts/check_tm2_spacing.py $(HANDOFF)/final.gds --top kwango > $(CHECKS)/tm2_spacing.log 2>&1 || status=1; \
	tail -3 $(CHECKS)/tm2_spacing.log; \
	scripts/scan_flush $(HANDOFF)/final.v $(RESULTS)/scan_chains.txt $(CHECKS)/scan_flush > $(CHECKS)/scan_flush.log 2>&1 || status=1; \
	grep -E '^(chain|scan_flush)' $(CHECKS)/scan_flush.log; \
	exit $$status

# Sign-off of one layout: the whole sign-off run, the power runs at the
# fast and the slow corner, the own checks and the power by supply. The
# routed database comes first, since its floorplan step clears the results
# folder that the seal ring is written to. The power runs go one after the
# other beside the main run, and so do the own checks, which are small.
# make signoff runs it for Release 1.2 (release.mk).
SIGNOFF_RUNS := $(BUILD)/signoff
signoff-layout:
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory gds
	status=0; \
	    ( corners=0; for corner in fast slow; do \
	        signoff run signoff/$(SIGNOFF_NAME)_$$corner.toml --only power --out $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)_$$corner -j 2 --record \
	            > $(BUILD)/signoff_$$corner.log 2>&1 || corners=1; done; exit $$corners ) & power=$$!; \
	    $(MAKE) --no-print-directory own-checks reset-x > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	    signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_RUNS)/$(SIGNOFF_NAME) -j 8 --record \
	        > $(BUILD)/signoff_run.log 2>&1 || status=1; \
	    wait $$power || status=1; wait $$own || status=1; \
	    for log in signoff_run signoff_fast signoff_slow own_checks; do \
	        echo "=== $$log"; tail -40 $(BUILD)/$$log.log; done; \
	    $(MAKE) --no-print-directory power-by-supply || status=1; \
	    exit $$status

# The kit's extra DRC rule sets on the filled GDS, with the main and density
# decks, in a run of their own; not part of the sign-off run, since the
# command runs at most four decks at a time on this die and the extra sets
# take hours. Each deck runs on one core.
drc-extra: gds
	signoff run signoff/$(SIGNOFF_NAME)_drc.toml --only drc --out $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)_drc -j 4 --record \
	    > $(BUILD)/signoff_drc.log 2>&1; status=$$?; tail -30 $(BUILD)/signoff_drc.log; exit $$status

# Power by supply, at the typical, the fast and the slow corner
power-by-supply:
	python3 scripts/power_by_supply.py $(DESIGN) $(SIGNOFF_RUNS)/$(SIGNOFF_NAME) $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)_fast \
	    $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)_slow \
	    > $(BUILD)/power_by_supply.txt; status=$$?; cat $(BUILD)/power_by_supply.txt; exit $$status

# Hand-off views for chip integration, not part of CI
# make release-handoff builds them from Release 1.2's layout.
VIEWS := $(HANDOFF)
# Netlists, SPEF and GDS are built and never committed. The SPEF comes from
# OpenROAD's extraction with the flow's rules, as in the sign-off run, and
# the timing models read it one corner a session.
NUM_CORES ?= 8
HANDOFF_WORK := $(VIEWS)/work
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF := $(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS)/kwango_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS)/kwango_$(corner).lib)
HANDOFF_VIEWS := $(VIEWS)/final.gds $(VIEWS)/kwango_pg.v $(VIEWS)/kwango.v $(HANDOFF_SPEF) \
    $(VIEWS)/kwango_func.sdc $(VIEWS)/kwango_shift.sdc $(VIEWS)/kwango.lef $(HANDOFF_LIBERTY) \
    $(VIEWS)/pad_list.rst

handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "hand-off view missing or empty: $$view"; exit 1; }; done
	@cmp -s doc/pad_list.rst $(VIEWS)/pad_list.rst \
	    || { echo "doc/pad_list.rst differs from the pad list of this layout, $(VIEWS)/pad_list.rst"; exit 1; }
	@ls -l $^

$(VIEWS)/kwango_pg.v $(VIEWS)/kwango.v $(VIEWS)/kwango.lef &: $(VIEWS)/final.def scripts/write_views.tcl
	mkdir -p $(HANDOFF_WORK)
	DEF=$< OUT=$(VIEWS) $(call layout_script,scripts/write_views.tcl,$(HANDOFF_WORK)/write_views.log)

$(HANDOFF_SPEF) &: $(VIEWS)/final.def scripts/extract_spef.tcl
	mkdir -p $(HANDOFF_WORK)
	DEF=$< OUT=$(VIEWS) openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/extract_spef.tcl \
	    > $(HANDOFF_WORK)/extract_spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract_spef.log; exit 1; }

# The delivered constraints leave out the line that sources the sign-off
# command's helpers. Neither mode calls them, and integration has no copy of
# that file.
$(VIEWS)/kwango_%.sdc: constraints/kwango_%.sdc
	mkdir -p $(@D)
	grep -v '^source /opt/signoff/sdc.tcl' $< > $@

$(VIEWS)/kwango_%.lib: $(VIEWS)/kwango_%.spef $(VIEWS)/final.def $(VIEWS)/kwango_func.sdc \
    scripts/timing_model.tcl views/bondpad_70x70.lib
	mkdir -p $(HANDOFF_WORK)
	DEF=$(VIEWS)/final.def SDC=$(VIEWS)/kwango_func.sdc SPEF=$< CORNER=$* LIB=$@ WORK=$(HANDOFF_WORK) \
	    $(call layout_script,scripts/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)

$(VIEWS)/pad_list.rst: $(VIEWS)/final.def scripts/pad_list.py doc/interface.rst doc/plan.rst doc/integration.rst
	python3 scripts/pad_list.py $< --out $@


clean:
	rm -rf $(BUILD)/*

FORCE:
