# ----------------------------------------------------------------------------
# eq_mutants.mk  Proofs that the surviving mutants change no output
# ----------------------------------------------------------------------------

EQ_MUTANTS_WORK     := $(BUILD)/eq_mutants
EQ_MUTANTS_BUDGET_S ?= 1800

# Cases: name, proof unit, mutation and the expected end. The "same" cases
# prove each unit against itself, and the bad cases are mutants that change
# an output, which must end not equal.
EQ_MUTANT_CASES := \
    same_result_path:result_path:none:equivalent \
    drop_no_reset:result_path:tests/cases/mutant_drop_no_reset.patch:equivalent \
    bad_drop_reset_one:result_path:tests/cases/bad_mutant_drop_reset_one.patch:different \
    same_slice_memory:slice_memory:none:equivalent \
    acc_p_enable_stuck:slice_memory:tests/cases/mutant_acc_p_enable_stuck.patch:equivalent \
    bad_acc_p_enable_zero:slice_memory:tests/cases/bad_mutant_acc_p_enable_zero.patch:different

# $(call eq_mutant,CASE)
eq_mutant = EQ_BUDGET_S=$(EQ_MUTANTS_BUDGET_S) EQ_THREADS=$(NUM_THREADS) PDK_ROOT=$(PDK_ROOT) \
    bash tools/eq_mutant.sh $(subst :, ,$(1)) $(EQ_MUTANTS_WORK)/$(firstword $(subst :, ,$(1)))

.PHONY: eq-mutants $(addprefix eq-mutant-,$(foreach case,$(EQ_MUTANT_CASES),$(firstword $(subst :, ,$(case)))))

# Every case runs, and the target fails if any did.
eq-mutants:
	@status=0; \
	$(foreach case,$(EQ_MUTANT_CASES),$(call eq_mutant,$(case)) || status=1;) \
	exit $$status

$(foreach case,$(EQ_MUTANT_CASES),$(eval eq-mutant-$(firstword $(subst :, ,$(case))): ; @$(call eq_mutant,$(case))))
