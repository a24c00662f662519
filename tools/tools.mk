# Tool commands, included by the top-level Makefile
#
# Synthesis is gatesyn, place and route is laypnr running the OpenROAD flow
# scripts, and equivalence is eqcheck. Nothing outside this folder names them.

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach sram,1024x64 1024x32 1024x16,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
    || { tail -30 $(1)/synth.log; exit 1; }

# Place and route: the flow's own variables that pick the tool
LAYOUT_TOOL := /usr/local/bin/laypnr
# The tree builder aims its leaves at a slew of 84 ps by itself, which
# spends cells and leaves the SRAMs too little ahead of the registers that
# write them. At 0.13 ns the register clock pins still see 60 ps at the
# typical corner, against the 150 ps limit (runs/12_buffers.rst).
FLOW_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_TOOL) CTS_TOOL_ARGS="-max_slew 0.13"

# An OpenROAD script on the final layout: $(call layout_script,SCRIPT,LOG)
# The script's inputs come in the environment.
layout_script = $(LAYOUT_TOOL) -no_splash -no_init -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 \
    || { tail -20 $(2); exit 1; }

# Equivalence of the placed netlist with the RTL: $(call prove_equal,WORK_DIR,NETLIST,STAGES,RTL_FILES)
EQUIV_INPUTS := tools/eqcheck.yaml tools/eqcheck_pads.v tools/tools.mk
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level down.
EQUIV_BOXES := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
EQUIV_LIBERTY := $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBERTY))
prove_equal = set -e; work=$$(realpath -m $(1)); rm -rf $$work; mkdir -p $$work/inputs; \
    gatesyn ref --top kwango $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
        $(foreach box,$(EQUIV_BOXES),--blackbox $(box)) --findings $$work/inputs/findings.txt \
        -o $$work/inputs/ref.v tools/eqcheck_pads.v $(4) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
    cp $(2) $$work/inputs/net.v; cp tools/eqcheck_pads.v $$work/inputs/pads.v; cp -r $(3) $$work/inputs/stages; \
    sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBERTY))|' tools/eqcheck.yaml > $$work/job.yaml; \
    cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -40 eqcheck.log; exit 1; }; \
    tail -5 eqcheck.log

space := $(subst ,, )
comma := ,

# Four-state simulation: $(call simulate_four_state,FILE_LIST,TOP,LOG)
# The simulator runs in four states from the first moment, so a register
# that no reset reaches stays unknown.
simulate_four_state = poppy sim -f $(1) -DFUNCTIONAL --top $(2) --seed 1 > $(3) 2>&1
