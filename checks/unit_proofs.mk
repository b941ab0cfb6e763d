# ----------------------------------------------------------------------------
# unit_proofs.mk  Proofs of changed slice units against release 1.0
# ----------------------------------------------------------------------------

UNIT_PROOF_WORK := $(BUILD)/unit_proofs

# Cases: name, proof unit, fault, the expected end, the resets and the
# budget in seconds. The golden is the unit of release 1.0 in tests/fixtures,
# and each design powers up in a state of its own. Resets "once" are held
# released after the first cycle, which is the claim "from reset", and
# "free" may fall in any later cycle. A bad case is a fault that changes an
# output, and must end with a trace.
#
# The FIFO is proved on one bit of the dump word (unit result_fifo_1_0_narrow,
# tests/cases/unit_proof_fifo_narrow.patch on copies of both releases). In
# both, no control signal (pending, the pointers, count, shown, taken,
# res_valid, res_drop and the enables of the gates and rows) reads the dump
# word, and bit j of the dump registers, the entries or rows and res_data is
# formed from bit j alone. Each of the 160 bits is therefore a copy of the
# narrow FIFO, whose input bit for each lane is free in every cycle and may
# be any input bit or the lane's constant. The proof at full width (unit
# result_fifo_1_0) was undecided after 31 minutes.
#
# The memory unit (unit slice_memory_1_0) is compared as the lanes see it,
# with no host write issued in the cycle before run_start, the one case in
# which release 1.1 is known to differ. All five memories are modelled and
# start with the same words in both designs, because release 1.1 reads them
# at other times than release 1.0, which a model of the read port alone
# would report as a difference. The model has 217,694 registers, and the
# prover gave no verdict in 2,100 s, so memory_once fails.
UNIT_PROOF_CASES := \
    fifo_once:result_fifo_1_0_narrow:none:proved:once:2400 \
    fifo_free:result_fifo_1_0_narrow:none:proved:free:2400 \
    bad_fifo_no_spare_row:result_fifo_1_0_narrow:tests/cases/bad_unit_proof_fifo_no_spare_row.patch:refuted:once:1200 \
    memory_once:slice_memory_1_0:none:proved:once:2400 \
    bad_memory_run_index_reset:slice_memory_1_0:tests/cases/bad_unit_proof_memory_run_index_reset.patch:refuted:once:1200

# Every case names its resets and a budget that leaves the prover time
# after the random search.
$(foreach case,$(UNIT_PROOF_CASES),$(if $(filter once free,$(word 5,$(subst :, ,$(case)))),,\
    $(error unit proof case $(case): the resets are once or free)))
$(foreach case,$(UNIT_PROOF_CASES),$(if $(shell test $(word 6,$(subst :, ,$(case))) -gt 600 2> /dev/null && echo ok),,\
    $(error unit proof case $(case): the budget must exceed 600 s)))

# $(call unit_proof,CASE)
unit_proof = PROOF_KIND="unit proof" PROOF_BUDGET_S=$(word 6,$(subst :, ,$(1))) PDK_ROOT=$(PDK_ROOT) \
    PROOF_RESET_ONCE=$(if $(filter once,$(word 5,$(subst :, ,$(1)))),1,0) \
    bash checks/mutant_proof.sh $(wordlist 1,4,$(subst :, ,$(1))) $(UNIT_PROOF_WORK)/$(firstword $(subst :, ,$(1)))

.PHONY: unit-proofs $(addprefix unit-proof-,$(foreach case,$(UNIT_PROOF_CASES),$(firstword $(subst :, ,$(case)))))

# Every case runs, and the target fails if any did. An undecided case fails.
unit-proofs:
	@status=0; \
	$(foreach case,$(UNIT_PROOF_CASES),$(call unit_proof,$(case)) || status=1;) \
	exit $$status

$(foreach case,$(UNIT_PROOF_CASES),$(eval unit-proof-$(firstword $(subst :, ,$(case))): ; @$(call unit_proof,$(case))))
