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
# Changed units against release 1.0, in lockstep
# ----------------------------------------------------------------------------
LOCKSTEP_BUILD         := $(UNIT_BUILD)/lockstep
LOCKSTEP_FIFO_SEEDS    ?= 1 2 3
LOCKSTEP_FIFO_CYCLES   ?= 1000000
LOCKSTEP_MEMORY_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_MEMORY_CYCLES ?= 1000000
LOCKSTEP_LANE_SEEDS    ?= 1 2 3
LOCKSTEP_LANE_CYCLES   ?= 100000000
LOCKSTEP_FAULTS        := $(sort $(wildcard tests/cases/bad_lockstep_*.patch))

LOCKSTEP_TOP_fifo   := corr_result_fifo_lockstep_tb
LOCKSTEP_TOP_memory := corr_slice_memory_lockstep_tb
LOCKSTEP_TOP_lane   := corr_lane_lockstep_tb

LOCKSTEP_FILES_fifo   = rtl/corr_clock_gate.sv rtl/corr_latch_row.sv $(1)/corr_result_fifo.sv \
                        tests/fixtures/corr_result_fifo_1_0.sv tb/corr_cells.sv \
                        tests/unit/corr_result_fifo_lockstep_tb.sv
LOCKSTEP_FILES_memory = +define+FUNCTIONAL rtl/corr_clock_gate.sv rtl/corr_latch_row.sv \
                        rtl/corr_sram_256x64.sv rtl/corr_sram_256x48.sv $(MACRO_FILES) $(1)/corr_slice_memory.sv \
                        tests/fixtures/corr_slice_memory_1_0.sv tb/corr_cells.sv \
                        tests/unit/corr_slice_memory_lockstep_tb.sv
LOCKSTEP_FILES_lane   = rtl/corr_code_pkg.sv rtl/corr_clock_gate.sv rtl/corr_code_replica.sv rtl/corr_wipeoff.sv \
                        rtl/corr_popcount.sv $(1)/corr_carrier_replica.sv $(1)/corr_lane.sv \
                        tests/fixtures/corr_carrier_replica_1_0.sv tests/fixtures/corr_lane_1_0.sv tb/corr_cells.sv \
                        tests/unit/corr_lane_lockstep_tb.sv

# $(call lockstep_run,fifo|memory|lane,RTL_FOLDER,SEED,CYCLES,LOG)
lockstep_run = poppy sim $(call LOCKSTEP_FILES_$(1),$(2)) --top $(LOCKSTEP_TOP_$(1)) \
    --seed $(3) +seed=$(3) +cycles=$(4) > $(5) 2>&1

# Every seed runs, and the target fails if any did. A fault case passes
# only where the simulator fails and the testbench says so.
unit-lockstep:
	@mkdir -p $(LOCKSTEP_BUILD)
	@status=0; \
	for unit in fifo memory lane; do \
	    case $$unit in \
	        fifo)   seeds="$(LOCKSTEP_FIFO_SEEDS)"; cycles=$(LOCKSTEP_FIFO_CYCLES) ;; \
	        memory) seeds="$(LOCKSTEP_MEMORY_SEEDS)"; cycles=$(LOCKSTEP_MEMORY_CYCLES) ;; \
	        lane)   seeds="$(LOCKSTEP_LANE_SEEDS)"; cycles=$(LOCKSTEP_LANE_CYCLES) ;; \
	    esac; \
	    for seed in $$seeds; do \
	        log=$(LOCKSTEP_BUILD)/$$unit.$$seed.log; \
	        start=$$(date +%s.%N); \
	        case $$unit in \
	            fifo)   $(call lockstep_run,fifo,rtl,$$seed,$$cycles,$$log) ;; \
	            memory) $(call lockstep_run,memory,rtl,$$seed,$$cycles,$$log) ;; \
	            lane)   $(call lockstep_run,lane,rtl,$$seed,$$cycles,$$log) ;; \
	        esac; \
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
	        bad_lockstep_lane_*) $(call lockstep_run,lane,$$work/rtl,1,$(LOCKSTEP_LANE_CYCLES),$$work/run.log) ;; \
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

# ----------------------------------------------------------------------------
# Directed cases of the slice memory unit and its surviving mutants
# ----------------------------------------------------------------------------
MUTANTS_BUILD := build/unit_mutants
MUTANTS_TOP   := corr_slice_memory_cases_tb
MUTANTS_SEED  ?= 1
MUTANTS_CASES := sram sweep

# Patch name and the case that must catch it
MUTANTS_CAUGHT := offset_in_flight:sweep read_enable:sram

# These add SRAM reads or change buffer rows that no load uses, so no
# output of the slice changes. They run for the record, and the target
# fails if one of them is caught, so that the list is kept up to date.
MUTANTS_UNSEEN := holds_started code_enable nco_enable

MUTANTS_FILES = +define+FUNCTIONAL $(1)/corr_clock_gate.sv $(1)/corr_latch_row.sv \
                $(1)/corr_sram_256x64.sv $(1)/corr_sram_256x48.sv $(MACRO_FILES) $(1)/corr_slice_memory.sv \
                tb/corr_cells.sv tests/unit/corr_slice_memory_cases_tb.sv

# $(call mutants_run,RTL_FOLDER,CASE,LOG)
mutants_run = timeout 600 poppy sim $(call MUTANTS_FILES,$(1)) --top $(MUTANTS_TOP) \
    --seed $(MUTANTS_SEED) +seed=$(MUTANTS_SEED) +case=$(2) > $(3) 2>&1

# Every case runs on the RTL and must pass, and every caught mutant must
# make its case fail with the testbench saying so.
unit-mutants:
	@mkdir -p $(MUTANTS_BUILD)
	@status=0; \
	for case in $(MUTANTS_CASES); do \
	    log=$(MUTANTS_BUILD)/rtl.$$case.log; \
	    start=$$(date +%s); \
	    $(call mutants_run,rtl,$$case,$$log); \
	    code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep -E '^CASES (PASS|FAIL)' $$log | tail -n 1); \
	    case "$$code $$verdict" in \
	        "0 CASES PASS"*) echo "PASS rtl $$case: $$verdict ($$seconds s)" ;; \
	        *) echo "FAIL rtl $$case: exit $$code, $${verdict:-no verdict} ($$seconds s)"; status=1 ;; \
	    esac; \
	done; \
	for entry in $(MUTANTS_CAUGHT) $(MUTANTS_UNSEEN); do \
	    name=$${entry%%:*}; \
	    case $$entry in *:*) cases=$${entry#*:}; expect=caught ;; *) cases="$(MUTANTS_CASES)"; expect=unseen ;; esac; \
	    patch_file=tests/cases/mutant_slice_$$name.patch; \
	    work=$(MUTANTS_BUILD)/mutant_slice_$$name; \
	    rm -rf $$work && mkdir -p $$work/rtl && cp rtl/*.sv $$work/rtl/ || { status=1; continue; }; \
	    [ -f $$patch_file ] || { echo "FAIL mutant_slice_$$name: no $$patch_file"; status=1; continue; }; \
	    patch -s -p1 -d $$work < $$patch_file || { echo "FAIL mutant_slice_$$name: the patch does not apply"; status=1; continue; }; \
	    for case in $$cases; do \
	        log=$$work/$$case.log; \
	        start=$$(date +%s); \
	        $(call mutants_run,$$work/rtl,$$case,$$log); \
	        code=$$?; \
	        seconds=$$(( $$(date +%s) - start )); \
	        caught=no; \
	        [ $$code -ne 0 ] && grep -q '^CASES FAIL' $$log && caught=yes; \
	        clean=no; \
	        [ $$code -eq 0 ] && grep -q '^CASES PASS' $$log && clean=yes; \
	        case $$expect:$$caught:$$clean in \
	            caught:yes:*) echo "PASS mutant_slice_$$name $$case: caught, $$(grep -m1 '^ERROR' $$log | sed 's/^ERROR: [^ ]* //') ($$seconds s)" ;; \
	            unseen:*:yes) echo "UNSEEN mutant_slice_$$name $$case: not caught, the testbench passes ($$seconds s)" ;; \
	            unseen:yes:*) echo "FAIL mutant_slice_$$name $$case: caught, so it no longer belongs among the unseen mutants"; status=1 ;; \
	            *) echo "FAIL mutant_slice_$$name $$case: exit $$code, $$(grep -E '^CASES' $$log | tail -n 1)"; status=1 ;; \
	        esac; \
	    done; \
	done; \
	exit $$status

.PHONY: unit-mutants

# ----------------------------------------------------------------------------
# Directed cases at the slice and top ports, and their fault cases
# ----------------------------------------------------------------------------
UNIT_RTL       ?= rtl
DIRECTED_BUILD := $(UNIT_BUILD)/directed
DIRECTED_SEED  ?= 1

# Case and the testbench that runs it
DIRECTED_CASES := code_rate:corr_slice_code_rate_tb \
                  presetn_write:corr_top_apb_reset_tb \
                  presetn_read:corr_top_apb_reset_tb \
                  presetn_running:corr_top_apb_reset_tb \
                  core_reset_read:corr_top_apb_reset_tb

# Patch name and the case that must catch it, with the patch in
# tests/cases/directed_NAME.patch against rtl/
DIRECTED_CAUGHT := glonass_step:code_rate \
                   apb_request_unguarded:presetn_write \
                   apb_request_unguarded:presetn_read \
                   apb_result_reset:core_reset_read

# $(call directed_run,RTL_FOLDER,BENCH,CASE,LOG), packages first
directed_run = timeout 600 poppy sim +define+FUNCTIONAL $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$') \
    $(MACRO_FILES) $(CELL_FILES) tests/unit/$(2).sv --top $(2) \
    --seed $(DIRECTED_SEED) +seed=$(DIRECTED_SEED) +case=$(3) > $(4) 2>&1

# A case passes only where the simulator exits 0, the testbench's last
# verdict is a pass and it printed at least one case line and no failed one.
unit-directed:
	@mkdir -p $(DIRECTED_BUILD)
	@status=0; \
	for entry in $(DIRECTED_CASES); do \
	    name=$${entry%%:*}; \
	    bench=$${entry#*:}; \
	    log=$(DIRECTED_BUILD)/rtl.$$name.log; \
	    start=$$(date +%s); \
	    $(call directed_run,$(UNIT_RTL),$$bench,$$name,$$log); \
	    code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep -E '^DIRECTED (PASS|FAIL)' $$log | tail -n 1); \
	    passed=$$(grep -c '^CASE PASS' $$log); \
	    failed=$$(grep -c '^CASE FAIL' $$log); \
	    grep -E '^CASE (PASS|FAIL)' $$log | sed 's/^/    /'; \
	    if [ $$code -eq 0 ] && [ $$passed -gt 0 ] && [ $$failed -eq 0 ] && echo "$$verdict" | grep -q '^DIRECTED PASS'; then \
	        echo "PASS $(UNIT_RTL) $$name: $$passed cases ($$seconds s)"; \
	    else \
	        echo "FAIL $(UNIT_RTL) $$name: exit $$code, $$failed of $$((passed + failed)) cases failed, $${verdict:-no verdict} ($$seconds s)"; \
	        grep -m 3 '^ERROR' $$log | sed 's/^/    /'; \
	        status=1; \
	    fi; \
	done; \
	for entry in $(DIRECTED_CAUGHT); do \
	    patch_name=$${entry%%:*}; \
	    name=$${entry#*:}; \
	    bench=; \
	    for known in $(DIRECTED_CASES); do [ "$${known%%:*}" = "$$name" ] && bench=$${known#*:}; done; \
	    [ -n "$$bench" ] || { echo "FAIL directed_$$patch_name: no case $$name"; status=1; continue; }; \
	    patch_file=tests/cases/directed_$$patch_name.patch; \
	    work=$(DIRECTED_BUILD)/directed_$$patch_name; \
	    rm -rf $$work && mkdir -p $$work/rtl && cp $(UNIT_RTL)/*.sv $$work/rtl/ || { status=1; continue; }; \
	    [ -f $$patch_file ] || { echo "FAIL directed_$$patch_name: no $$patch_file"; status=1; continue; }; \
	    patch -s -p1 -d $$work < $$patch_file || { echo "FAIL directed_$$patch_name: the patch does not apply"; status=1; continue; }; \
	    log=$$work/$$name.log; \
	    start=$$(date +%s); \
	    $(call directed_run,$$work/rtl,$$bench,$$name,$$log); \
	    code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -ne 0 ] && grep -q '^CASE FAIL' $$log && grep -q '^DIRECTED FAIL' $$log; then \
	        echo "PASS directed_$$patch_name $$name: caught, $$(grep -m 1 '^CASE FAIL' $$log | sed 's/^CASE FAIL //') ($$seconds s)"; \
	    else \
	        echo "FAIL directed_$$patch_name $$name: not caught, exit $$code, $$(grep -E '^DIRECTED' $$log | tail -n 1)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# The same testbenches in Verilator
DIRECTED_BENCHES = $(sort $(foreach entry,$(DIRECTED_CASES),$(lastword $(subst :, ,$(entry)))))

unit-directed-verilator:
	@mkdir -p $(DIRECTED_BUILD)/verilator
	@status=0; \
	for bench in $(DIRECTED_BENCHES); do \
	    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	        --top-module $$bench -Mdir $(DIRECTED_BUILD)/verilator/$$bench -CFLAGS -O1 \
	        $$(ls $(UNIT_RTL)/*_pkg.sv) $$(ls $(UNIT_RTL)/*.sv | grep -v '_pkg\.sv$$') \
	        $(MACRO_FILES) $(CELL_FILES) tests/unit/$$bench.sv > $(DIRECTED_BUILD)/verilator/$$bench.build.log 2>&1 \
	        || { echo "FAIL $$bench: Verilator build, see $(DIRECTED_BUILD)/verilator/$$bench.build.log"; status=1; }; \
	done; \
	for entry in $(DIRECTED_CASES); do \
	    name=$${entry%%:*}; \
	    bench=$${entry#*:}; \
	    log=$(DIRECTED_BUILD)/verilator/$$name.log; \
	    $(DIRECTED_BUILD)/verilator/$$bench/V$$bench +verilator+error+limit+100 +seed=$(DIRECTED_SEED) +case=$$name > $$log 2>&1; \
	    code=$$?; \
	    verdict=$$(grep -E '^DIRECTED (PASS|FAIL)' $$log | tail -n 1); \
	    case "$$code:$$verdict" in \
	        "0:DIRECTED PASS"*) echo "PASS $(UNIT_RTL) $$name in Verilator" ;; \
	        *) echo "FAIL $(UNIT_RTL) $$name in Verilator: exit $$code, $${verdict:-no verdict}"; status=1 ;; \
	    esac; \
	done; \
	exit $$status

.PHONY: unit-directed unit-directed-verilator
