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

# ----------------------------------------------------------------------------
# Latch rows against release 1.0, in lockstep
# ----------------------------------------------------------------------------
LOCKSTEP_BUILD         := $(UNIT_BUILD)/lockstep
LOCKSTEP_FIFO_SEEDS    ?= 1 2 3
LOCKSTEP_FIFO_CYCLES   ?= 1000000
LOCKSTEP_MEMORY_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_MEMORY_CYCLES ?= 1000000
LOCKSTEP_FAULTS        := $(sort $(wildcard tests/cases/bad_lockstep_*.patch))

LOCKSTEP_FIFO_FILES   = rtl/corr_clock_gate.sv rtl/corr_latch_row.sv $(1)/corr_result_fifo.sv \
                        tests/fixtures/corr_result_fifo_1_0.sv tb/corr_cells.sv \
                        tests/unit/corr_result_fifo_lockstep_tb.sv
LOCKSTEP_MEMORY_FILES = +define+FUNCTIONAL rtl/corr_clock_gate.sv rtl/corr_latch_row.sv \
                        rtl/corr_sram_256x64.sv rtl/corr_sram_256x48.sv $(MACRO_FILES) $(1)/corr_slice_memory.sv \
                        tests/fixtures/corr_slice_memory_1_0.sv tb/corr_cells.sv \
                        tests/unit/corr_slice_memory_lockstep_tb.sv

# $(call lockstep_run,fifo|memory,RTL_FOLDER,SEED,CYCLES,LOG)
lockstep_run = poppy sim $(if $(filter fifo,$(1)),$(call LOCKSTEP_FIFO_FILES,$(2)),$(call LOCKSTEP_MEMORY_FILES,$(2))) \
    --top corr_$(if $(filter fifo,$(1)),result_fifo,slice_memory)_lockstep_tb --seed $(3) +seed=$(3) +cycles=$(4) > $(5) 2>&1

# Every seed runs, and the target fails if any did. A fault case passes
# only where the simulator fails and the testbench says so.
unit-lockstep:
	@mkdir -p $(LOCKSTEP_BUILD)
	@status=0; \
	for unit in fifo memory; do \
	    if [ $$unit = fifo ]; then seeds="$(LOCKSTEP_FIFO_SEEDS)"; cycles=$(LOCKSTEP_FIFO_CYCLES); \
	    else seeds="$(LOCKSTEP_MEMORY_SEEDS)"; cycles=$(LOCKSTEP_MEMORY_CYCLES); fi; \
	    for seed in $$seeds; do \
	        log=$(LOCKSTEP_BUILD)/$$unit.$$seed.log; \
	        start=$$(date +%s.%N); \
	        if [ $$unit = fifo ]; then $(call lockstep_run,fifo,rtl,$$seed,$$cycles,$$log); \
	        else $(call lockstep_run,memory,rtl,$$seed,$$cycles,$$log); fi; \
	        code=$$?; \
	        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	        verdict=$$(grep -E '^LOCKSTEP (PASS|FAIL)' $$log | tail -n 1); \
	        printf '%-7s seed %-3s %6.1f s  %s\n' $$unit $$seed $$seconds "$${verdict:-LOCKSTEP FAIL (no verdict)}"; \
	        grep -E '^known case' $$log | sed 's/^/        /'; \
	        case "$$code $$verdict" in "0 LOCKSTEP PASS"*) ;; *) status=1 ;; esac; \
	    done; \
	done; \
	for fault in $(LOCKSTEP_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    work=$(LOCKSTEP_BUILD)/$$name; \
	    rm -rf $$work && mkdir -p $$work/rtl && cp rtl/*.sv $$work/rtl/ || { status=1; continue; }; \
	    patch -s -p1 -d $$work < $$fault || { echo "FAIL $$name: the patch does not apply"; status=1; continue; }; \
	    case $$name in \
	        bad_lockstep_fifo_*) $(call lockstep_run,fifo,$$work/rtl,1,$(LOCKSTEP_FIFO_CYCLES),$$work/run.log) ;; \
	        *) $(call lockstep_run,memory,$$work/rtl,1,$(LOCKSTEP_MEMORY_CYCLES),$$work/run.log) ;; \
	    esac; \
	    code=$$?; \
	    if [ $$code -ne 0 ] && grep -q '^LOCKSTEP FAIL' $$work/run.log; then \
	        echo "PASS $$name: caught, $$(grep -m1 '^ERROR' $$work/run.log | sed 's/^ERROR: [^ ]* //')"; \
	    else \
	        echo "FAIL $$name: not caught (exit $$code)"; status=1; \
	    fi; \
	done; \
	[ -n "$(LOCKSTEP_FAULTS)" ] || { echo "FAIL unit-lockstep: no fault case in tests/cases"; status=1; }; \
	exit $$status

.PHONY: unit-lockstep
