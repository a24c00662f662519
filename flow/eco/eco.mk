# Included by the top-level Makefile after the rules of Release 1.0's
# layout, whose stamps it extends.

.PHONY: eco-source eco-synth eco-patch eco-route eco-gds eco-picture eco-own-checks eco-reset-x eco-timing eco-function eco-read-clear-seeds

# ECO of Release 1.1: read-and-clear counters and revision ID 4B530002, as an ECO
# on the routed database of Release 1.0
#
# The patches in eco/ apply to a copy of the sources under build/, never to
# the tree. The copy's design.json names the copied files from the
# project's root, as the sign-off configuration of the ECO reads them.
ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests

$(eval $(call stamp,eco_source,$(ECO_PATCHES) design.json $(shell find $(ECO_COPIED) -type f | sort)))
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) --plusarg +test=read_clear > $@

# Synthesis of the patched RTL, for the equivalence checks of the ECO
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_FILES := $(BUILD)/kwango_$(ECO)
$(eval $(call stamp,eco_synth,$(STAMPS)/eco_source.sum $(FUNC_SDC) tools/synth.tcl tools/tools.mk))
eco-synth: $(ECO_BUILD)/synth/kwango.v
$(ECO_BUILD)/synth/kwango.v: $(STAMPS)/eco_synth.sum $(ECO_SOURCE)/design.json
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(ECO_RTL_FILES))
	mkdir -p $(ECO_FILES) && cp $@ $(ECO_FILES)/synth.v
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/synth.log

# Netlist patch, from the routed netlist of Release 1.0
STDCELL_SLOW_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call stamp,eco_patch,$(STAMPS)/route.sum scripts/eco_patch.py))
eco-patch: $(ECO_BUILD)/patch.tcl
$(ECO_BUILD)/patch.tcl: $(STAMPS)/eco_patch.sum $(RESULTS)/6_final.def
	mkdir -p $(@D)
	python3 scripts/eco_patch.py $(RESULTS)/6_final.v $(STDCELL_SLOW_LIBERTY) --tcl $@ --report $(ECO_BUILD)/patch.txt

# ECO layout: the patch placed and routed on a copy of the routed database,
# then the flow's final report and stream-out, the seal ring and the fill
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kwango/$(ECO)
ECO_FLOW := $(FLOW) FLOW_VARIANT=$(ECO)
$(eval $(call stamp,eco_route,$(STAMPS)/eco_patch.sum flow/eco/route_patch.tcl))
eco-route: $(ECO_FILES)/final.def
$(ECO_RESULTS)/6_final.def: $(STAMPS)/eco_route.sum $(ECO_BUILD)/patch.tcl
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_patch.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    KWANGO_ECO_PATCH=$(abspath $(ECO_BUILD)/patch.tcl) > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep -E '^eco: [0-9]' $(ECO_BUILD)/eco.log
	$(ECO_FLOW) do-6_report > $(ECO_BUILD)/final_report.log 2>&1 || { tail -30 $(ECO_BUILD)/final_report.log; exit 1; }

$(ECO_FILES)/final.def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(@D) && cp $(ECO_RESULTS)/6_final.v $(ECO_FILES)/final.v && cp $< $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(SEAL_RING)
	$(ECO_FLOW) SEAL_GDS=$(SEAL_RING) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }

$(ECO_RESULTS)/6_filled.gds: $(ECO_RESULTS)/6_final.gds scripts/fill.py
	python3 scripts/fill.py $< $@ > $(ECO_BUILD)/fill.log 2>&1 || { tail -20 $(ECO_BUILD)/fill.log; exit 1; }

eco-gds: $(ECO_FILES)/final.gds $(ECO_FILES)/final.def
$(ECO_FILES)/final.gds: $(ECO_RESULTS)/6_filled.gds
	mkdir -p $(@D) && cp $< $@

# Picture of the ECO's layout around the new cells, which are marked
eco-picture: $(ECO_FILES)/final.def
	printf 'source scripts/picture.tcl\nexit\n' > $(ECO_BUILD)/picture.tcl
	PLACED_DEF=$(ECO_FILES)/final.def PICTURE=doc/images/eco_read_clear.png HIGHLIGHT=$(ECO_RESULTS)/eco_cells.txt \
	    AREA_MARGIN=25 QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(ECO_BUILD)/picture.tcl > $(ECO_BUILD)/picture.log 2>&1

# Own checks of the ECO's layout: clock trees, TopMetal2 spacing and the
# scan flush, as for Release 1.0, and the four-state reset check of the
# patched RTL. The scan chains are those of Release 1.0, which the ECO keeps.
ECO_CHECKS := $(ECO_BUILD)/checks
eco-own-checks: eco-gds
	mkdir -p $(ECO_CHECKS)
	status=0; \
	for mode in func shift; do for corner in slow typ fast; do \
	    DEF=$(ECO_FILES)/final.def CORNER=$$corner MODE=$$mode openroad -exit -no_init scripts/clock_report.tcl \
	        > $(ECO_CHECKS)/clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(MISS|clock_report)' $(ECO_CHECKS)/clock_$${mode}_$${corner}.log; \
	done; done; \
	python3 scripts/check_tm2_spacing.py $(ECO_FILES)/final.gds --top kwango > $(ECO_CHECKS)/tm2_spacing.log 2>&1 || status=1; \
	tail -3 $(ECO_CHECKS)/tm2_spacing.log; \
	scripts/scan_flush $(ECO_FILES)/final.v $(RESULTS)/scan_chains.txt $(ECO_CHECKS)/scan_flush > $(ECO_CHECKS)/scan_flush.log 2>&1 || status=1; \
	grep -E '^(chain|scan_flush)' $(ECO_CHECKS)/scan_flush.log; \
	$(MAKE) --no-print-directory eco-reset-x || status=1; \
	exit $$status

eco-reset-x: $(ECO_SOURCE)/design.json
	mkdir -p $(ECO_BUILD)/reset_x
	printf '%s\n' $(ECO_RTL_FILES) $(KIT_MODELS) $(ECO_SOURCE)/tests/reset_x/reset_x_tb.sv > $(ECO_BUILD)/reset_x/files.f
	$(call simulate_four_state,$(ECO_BUILD)/reset_x/files.f,reset_x_tb,$(ECO_BUILD)/reset_x/sim.log) || true
	grep -E '^RESET-X' $(ECO_BUILD)/reset_x/sim.log
	grep -q '^RESET-X PASS' $(ECO_BUILD)/reset_x/sim.log

# Endpoint slack of the ECO against Release 1.0, from the two sign-off runs
# Endpoints outside the patch's fan-out, and outside that of the nets whose
# loads or wires changed, may move by at most 20 ps: the coupling that a
# rerouted neighbour adds or takes away.
eco-timing: $(ECO_FILES)/final.def
	python3 scripts/def_nets.py $(HANDOFF)/final.def $(ECO_FILES)/final.def > $(ECO_BUILD)/changed_nets.txt
	python3 scripts/eco_timing.py $(BUILD)/signoff/kwango $(BUILD)/signoff/kwango_$(ECO) $(ECO_FILES)/final.v \
	    $(ECO_RESULTS)/eco_cells.txt $(ECO_BUILD)/changed_nets.txt --noise 0.020 > $(ECO_BUILD)/timing.log; \
	    status=$$?; grep -v -E '^  (fan-out|behind)' $(ECO_BUILD)/timing.log; exit $$status

# Function of the patched copy: the sign-off run of its design and bench
eco-function: $(ECO_SOURCE)/design.json
	signoff run signoff/kwango_$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff/$(ECO)_function -j $(FUNCTION_CORES)

# The read_clear run of the patched copy at seeds 2 to 4 and at a 10 ns core
# clock, under the sign-off command. Its coverage check runs every run of
# the design's bench and of the extra one, and fails unless each passes;
# each run's output is in build/signoff/eco1_seeds/coverage/.
eco-read-clear-seeds: $(ECO_SOURCE)/design.json
	signoff run signoff/kwango_$(ECO)_seeds.toml --only coverage --out $(BUILD)/signoff/$(ECO)_seeds -j $(FUNCTION_CORES) -v
