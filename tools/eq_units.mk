# ----------------------------------------------------------------------------
# eq_units.mk  Proofs of the slice's units against release 1.0
# ----------------------------------------------------------------------------

EQ_UNITS_WORK     := $(BUILD)/eq_units
EQ_UNITS_RELEASE  ?= 814017d
EQ_UNITS_BUDGET_S ?= 1200

# Cases: name, proof unit, fault and the expected end. The slice's frame
# holds the changed units as black boxes. The memory unit and the lane
# differ from release 1.0 in one known case each, so their proofs must end
# not equal.
EQ_UNIT_CASES := \
    slice_frame:slice_frame:none:equivalent \
    result_fifo:result_fifo:none:equivalent \
    slice_memory:slice_memory:none:different \
    lane:lane:none:different \
    bad_slice_inverted_bit:slice_frame:tests/cases/bad_eq_unit_slice_inverted_bit.patch:different \
    bad_fifo_inverted_bit:result_fifo:tests/cases/bad_eq_unit_fifo_inverted_bit.patch:different

# $(call eq_unit,CASE)
eq_unit = EQ_RELEASE=$(EQ_UNITS_RELEASE) EQ_BUDGET_S=$(EQ_UNITS_BUDGET_S) EQ_THREADS=$(NUM_THREADS) \
    PDK_ROOT=$(PDK_ROOT) bash tools/eq_unit.sh $(subst :, ,$(1)) $(EQ_UNITS_WORK)/$(firstword $(subst :, ,$(1)))

.PHONY: eq-units $(addprefix eq-unit-,$(foreach case,$(EQ_UNIT_CASES),$(firstword $(subst :, ,$(case)))))

# Every case runs, and the target fails if any did.
eq-units:
	@status=0; \
	$(foreach case,$(EQ_UNIT_CASES),$(call eq_unit,$(case)) || status=1;) \
	exit $$status

$(foreach case,$(EQ_UNIT_CASES),$(eval eq-unit-$(firstword $(subst :, ,$(case))): ; @$(call eq_unit,$(case))))
