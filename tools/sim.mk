# ----------------------------------------------------------------------------
# sim.mk  Simulation of the top-level testbench
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

SIM_DIR       ?= build/sim
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_PACKAGES  := $(wildcard rtl/*_pkg.sv)
RTL_FILES     := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
MACRO_FILES   := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_FILES    := tb/corr_cells.sv
BENCH_FILES   := tb/corr_tb_pkg.sv tb/corr_top_tb.sv
XCHECK_FILES  := tb/corr_tb_pkg.sv tb/corr_top_xcheck_tb.sv checks/xcheck_rows.sv

BENCH_TESTS   := workload reset_core reset_fe reset_apb field_writes run_count \
                 backpressure dump_burst short_segments overrun hold_write vectors
SEED          ?= 1
PERIOD_NS     ?= 6.45

# ------------------------------------------------------------------------------
# Verilator, built as the sign-off bench check builds it
# ------------------------------------------------------------------------------

# Verilator prints its own report after $finish, so the verdict is the last
# line that does not start with "- ".

VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/Vcorr_top_tb

$(VERILATOR_BIN): $(RTL_FILES) $(BENCH_FILES) $(CELL_FILES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    +define+FUNCTIONAL --top-module corr_top_tb -Mdir $(VERILATOR_DIR) \
	    -CFLAGS -O1 \
	    $(RTL_FILES) $(MACRO_FILES) $(CELL_FILES) $(BENCH_FILES)

.PHONY: sim-build sim-bench $(addprefix sim-,$(BENCH_TESTS))

sim-build: $(VERILATOR_BIN)

$(addprefix sim-,$(BENCH_TESTS)): sim-%: $(VERILATOR_BIN)
	$(VERILATOR_BIN) +test=$* +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(SIM_DIR)/$*.log
	grep -v '^- ' $(SIM_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'

sim-bench: $(VERILATOR_BIN)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    $(VERILATOR_BIN) +test=$$test +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$test.log 2>&1; \
	    end=$$(date +%s.%N); \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$test.log | tail -n 1); \
	    printf '%-16s %-24s %6.2f s\n' $$test "$${result:-BENCH FAIL (no verdict)}" $$(echo "$$end - $$start" | bc); \
	    grep -v '^- ' $(SIM_DIR)/$$test.log | tail -n 1 | grep -qx 'BENCH PASS' || status=1; \
	done; \
	exit $$status

# Corrupted packets that the result-path checks must catch
.PHONY: sim-bad-cases
sim-bad-cases: $(VERILATOR_BIN)
	tb/bad_result_port.sh $(VERILATOR_BIN) $(SIM_DIR)/bad_result_port

# ------------------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------------------

POPPY_DIR := $(SIM_DIR)/poppy

.PHONY: sim-poppy sim-xcheck

$(POPPY_DIR)/files.f: $(RTL_FILES) $(BENCH_FILES) $(XCHECK_FILES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' +define+FUNCTIONAL $(RTL_FILES) $(MACRO_FILES) $(CELL_FILES) > $@

sim-poppy: $(POPPY_DIR)/files.f
	poppy sim -f $(POPPY_DIR)/files.f -f tb/files.f --top corr_top_tb --seed $(SEED) \
	    +test=$(or $(TEST),dump_burst) +period_ns=$(PERIOD_NS)

sim-xcheck: $(POPPY_DIR)/files.f
	poppy sim -f $(POPPY_DIR)/files.f $(XCHECK_FILES) --top corr_top_xcheck_tb --seed $(SEED)

# The same run on a patched copy of the RTL in XCHECK_COPY/rtl, for the
# fault cases of the four-state check
XCHECK_COPY ?=

.PHONY: sim-xcheck-copy
sim-xcheck-copy: $(POPPY_DIR)/files.f
	test -n "$(XCHECK_COPY)" && test -d "$(XCHECK_COPY)/rtl"
	sed 's#^rtl/#$(XCHECK_COPY)/rtl/#' $(POPPY_DIR)/files.f > $(XCHECK_COPY)/files.f
	poppy sim -f $(XCHECK_COPY)/files.f $(XCHECK_FILES) --top corr_top_xcheck_tb --seed $(SEED)
