# ----------------------------------------------------------------------------
# mutant_proofs.mk  Proofs of the surviving mutants with the open tools
# ----------------------------------------------------------------------------

MUTANT_PROOF_WORK     := $(BUILD)/mutant_proofs
# The deepest case, a difference after the memory unit clears its 256 slots,
# was found after 1,805 s alone and after 2,216 s beside one other case.
MUTANT_PROOF_BUDGET_S ?= 3600

# Cases: name, proof unit, mutation, the expected end and the resets. The
# "same" cases prove a unit against itself, and the bad cases are mutants
# that change an output, which must end with a trace. Resets "free" may
# fall in any cycle after the first; "once" holds them released after it,
# which is the claim "from reset". The slice memory unit reads its acc_p
# memory through a model of the read port (unit slice_memory_read), since
# the prover did not finish on the kit's memory model. With a later reset
# survivor 106 changes the unit's outputs, and also a load that a lane
# takes (unit slice_memory_read_lanes), in a trace whose run starts come
# closer together than a run of 64 blocks.
MUTANT_PROOF_CASES := \
    same_result_path:result_path:none:proved:free \
    drop_no_reset:result_path:tests/cases/mutant_drop_no_reset.patch:proved:free \
    bad_drop_reset_one:result_path:tests/cases/bad_mutant_drop_reset_one.patch:refuted:free \
    same_slice_memory:slice_memory_read:none:proved:free \
    acc_p_stuck_from_reset:slice_memory_read:tests/cases/mutant_acc_p_enable_stuck.patch:proved:once \
    acc_p_stuck_later_reset:slice_memory_read:tests/cases/mutant_acc_p_enable_stuck.patch:refuted:free \
    bad_acc_p_enable_zero:slice_memory_read:tests/cases/bad_mutant_acc_p_enable_zero.patch:refuted:free \
    bad_acc_p_addr_flip:slice_memory_read:tests/cases/bad_mutant_acc_p_addr_flip.patch:refuted:once \
    acc_p_stuck_lanes_later_reset:slice_memory_read_lanes:tests/cases/mutant_acc_p_enable_stuck.patch:refuted:free

# Every case names its resets.
$(foreach case,$(MUTANT_PROOF_CASES),$(if $(filter once free,$(word 5,$(subst :, ,$(case)))),,\
    $(error mutant proof case $(case): the resets are once or free)))

# $(call mutant_proof,CASE)
mutant_proof = PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) PDK_ROOT=$(PDK_ROOT) \
    PROOF_RESET_ONCE=$(if $(filter once,$(word 5,$(subst :, ,$(1)))),1,0) \
    bash checks/mutant_proof.sh $(wordlist 1,4,$(subst :, ,$(1))) $(MUTANT_PROOF_WORK)/$(firstword $(subst :, ,$(1)))

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(foreach case,$(MUTANT_PROOF_CASES),$(firstword $(subst :, ,$(case)))))

# Every case runs, and the target fails if any did.
mutant-proofs:
	@status=0; \
	$(foreach case,$(MUTANT_PROOF_CASES),$(call mutant_proof,$(case)) || status=1;) \
	exit $$status

$(foreach case,$(MUTANT_PROOF_CASES),$(eval mutant-proof-$(firstword $(subst :, ,$(case))): ; @$(call mutant_proof,$(case))))
