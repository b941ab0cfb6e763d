# ----------------------------------------------------------------------------
# eq.mk  Equivalence of the layout netlists with the RTL
# ----------------------------------------------------------------------------

EQ_WORK     := $(BUILD)/eq
# Each of a level's two links has this budget. The slice's links take about
# 140 and 10 s on four threads (run AT).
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
# Each case edits the slice's netlist before it is written, once in the
# layout netlist and once in the synthesized one, and passes only where the
# link that reads the damaged copy ends with exit 1, not equal.
EQ_FAULTS := $(sort $(wildcard tests/cases/bad_eq_*.tcl))

eq-faults:
	@status=0; \
	for fault in $(EQ_FAULTS); do \
	    for link in layout synthesis; do \
	        $(call eq_level,corr_slice,$(EQ_WORK)/faults/$$(basename $$fault .tcl)_$$link,EQ_FAULT=$$fault EQ_FAULT_AT=$$link EQ_EXPECT=different) \
	            || status=1; \
	    done; \
	done; \
	[ -n "$(EQ_FAULTS)" ] || { echo "FAIL eq faults: no case in tests/cases"; status=1; }; \
	exit $$status
