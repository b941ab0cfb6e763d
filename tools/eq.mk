# ----------------------------------------------------------------------------
# eq.mk  Equivalence of the layout netlists with the RTL
# ----------------------------------------------------------------------------

EQ_WORK     := $(BUILD)/eq
# The slice of run AT takes 1,108 s on four threads, where run AS took
# 390 s, because the repair on its new clock trees rebuilt the lanes'
# phase adders. At 600 s the proof ended with no answer.
EQ_BUDGET_S ?= 1800
EQ_STAGE    ?=

EQ_CLOCKS_corr_slice := clk
EQ_CLOCKS_corr_top   := clk fe_clk apb_pclk

# $(call eq_level,LEVEL,WORK,EXTRA_ENVIRONMENT)
eq_level = BUILD=$(BUILD) EQ_CLOCKS="$(EQ_CLOCKS_$(1))" EQ_STAGE="$(EQ_STAGE)" \
    EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(NUM_THREADS) $(3) bash tools/eq_level.sh $(1) $(2)

.PHONY: eq eq-slice eq-top eq-faults
eq: eq-slice eq-top

eq-slice:
	@$(call eq_level,corr_slice,$(EQ_WORK)/corr_slice)

eq-top:
	@$(call eq_level,corr_top,$(EQ_WORK)/corr_top)

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
# Each case edits the slice's database before its netlist is written, and
# passes only where eqcheck ends with exit 1, not equal.
EQ_FAULTS := $(sort $(wildcard tests/cases/bad_eq_*.tcl))

eq-faults:
	@status=0; \
	for fault in $(EQ_FAULTS); do \
	    $(call eq_level,corr_slice,$(EQ_WORK)/faults/$$(basename $$fault .tcl),EQ_FAULT=$$fault EQ_EXPECT=different) \
	        || status=1; \
	done; \
	[ -n "$(EQ_FAULTS)" ] || { echo "FAIL eq faults: no case in tests/cases"; status=1; }; \
	exit $$status
