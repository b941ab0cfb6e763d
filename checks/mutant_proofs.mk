# ----------------------------------------------------------------------------
# mutant_proofs.mk  Proofs of the surviving mutants with the open tools
# ----------------------------------------------------------------------------

MUTANT_PROOF_WORK     := $(BUILD)/mutant_proofs
MUTANT_PROOF_BUDGET_S ?= 2700

# Cases: name, proof unit, mutation and the expected end. The "same" case
# proves the unit against itself, and the bad case is a mutant that changes
# an output, which must end with a trace. The memory unit of the slice is
# left out, because the prover did not finish on it against itself.
MUTANT_PROOF_CASES := \
    same_result_path:result_path:none:proved \
    drop_no_reset:result_path:tests/cases/mutant_drop_no_reset.patch:proved \
    bad_drop_reset_one:result_path:tests/cases/bad_mutant_drop_reset_one.patch:refuted

# $(call mutant_proof,CASE)
mutant_proof = PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) PDK_ROOT=$(PDK_ROOT) \
    bash checks/mutant_proof.sh $(subst :, ,$(1)) $(MUTANT_PROOF_WORK)/$(firstword $(subst :, ,$(1)))

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(foreach case,$(MUTANT_PROOF_CASES),$(firstword $(subst :, ,$(case)))))

# Every case runs, and the target fails if any did.
mutant-proofs:
	@status=0; \
	$(foreach case,$(MUTANT_PROOF_CASES),$(call mutant_proof,$(case)) || status=1;) \
	exit $$status

$(foreach case,$(MUTANT_PROOF_CASES),$(eval mutant-proof-$(firstword $(subst :, ,$(case))): ; @$(call mutant_proof,$(case))))
