# ----------------------------------------------------------------------------
# unit.mk  Unit testbenches of the slice's modules in the simulator
# ----------------------------------------------------------------------------

UNIT_BUILD ?= build/unit
UNIT_SEEDS ?= 1 2 3

# ----------------------------------------------------------------------------
# Lane against the model's block vectors
# ----------------------------------------------------------------------------
LANE_FILES := tests/unit/corr_lane.f

unit-lane: $(LANE_FILES) tests/cases/lane_vectors.memh
	mkdir -p $(UNIT_BUILD)
	for seed in $(UNIT_SEEDS); do \
		poppy sim -f $(LANE_FILES) --top corr_lane_tb --seed $$seed \
			> $(UNIT_BUILD)/corr_lane_tb.$$seed.log 2>&1 || exit 1; \
		tail -n 1 $(UNIT_BUILD)/corr_lane_tb.$$seed.log; \
	done

unit-lane-verilator: $(LANE_FILES) tests/cases/lane_vectors.memh
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -Wno-fatal --top-module corr_lane_tb -f $(LANE_FILES) \
		-Mdir $(UNIT_BUILD)/corr_lane_tb -o corr_lane_tb
	$(UNIT_BUILD)/corr_lane_tb/corr_lane_tb

.PHONY: unit-lane unit-lane-verilator
