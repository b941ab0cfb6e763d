# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

# Versions, hashed into every stage's inputs
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null; $(LAYOUT) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of a level
# ----------------------------------------------------------------------------
# $(call synthesize,DESIGN,RESULTS,SDC,LOG)
synthesize = DESIGN=$(1) RESULTS=$(2) SDC=$(3) RTL_FILES="$(RTL_FILES)" \
    NUM_THREADS=$(NUM_THREADS) $(SYNTHESIS) tools/synth.tcl > $(4) 2>&1 \
    || { tail -20 $(4); false; }

# Settings of the router that the subsystem's timing-model session sources
# (flow/handoff_liberty.tcl); empty for a router that needs none
LAYOUT_MODEL_HOOK := tools/model_hook.tcl

# ----------------------------------------------------------------------------
# A layout stage
# ----------------------------------------------------------------------------
# $(call layout_stage,DESIGN,RESULTS,SDC,SCRIPT,LOG), with further variables
# of the stage in the environment
layout_stage = DESIGN=$(1) RESULTS=$(2) SDC=$(3) NUM_THREADS=$(NUM_THREADS) \
    $(LAYOUT) -threads $(NUM_THREADS) -no_init -no_splash -exit $(4) > $(5) 2>&1 \
    || { tail -20 $(5); false; }
