# ----------------------------------------------------------------------------
# timing.mk  Flat timing, clock tree, IR total and four-state checks
# ----------------------------------------------------------------------------

FLAT_DIR     := $(BUILD)/checks/flat
SIGNOFF_RUNS ?= $(BUILD)/signoff
SLICE_REPORT ?= $(SIGNOFF_RUNS)/corr_slice/report.json
TOP_REPORT   ?= $(SIGNOFF_RUNS)/corr_top/report.json
OWN_FAULTS_DIR := $(BUILD)/checks/own_faults

FLAT_TOOL = FLAT_DIR=$(FLAT_DIR) $(LAYOUT) -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: flat-export check-flat-timing check-clock-tree check-ir-total check-xcheck check-own-faults

# ----------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ----------------------------------------------------------------------------
# Redone on every call, because the hand-off views, the newest sign-off run
# or the newest stage of either level decide what is read. The export runs
# in OpenROAD, because the router's estimate of placed wires leaves out the
# nets behind tie cells, which the flat check then finds without parasitics.
flat-export:
	@mkdir -p $(FLAT_DIR)
	@for level in corr_slice corr_top; do \
	    DESIGN=$$level BUILD_DIR=$(BUILD) FLAT_DIR=$(FLAT_DIR) SIGNOFF_DIR=$(SIGNOFF_RUNS) \
	        $(OPENROAD) -no_init -no_splash -exit checks/flat_export.tcl > $(FLAT_DIR)/$$level.export.log 2>&1 \
	        || { tail -5 $(FLAT_DIR)/$$level.export.log; exit 1; }; \
	    grep "^$$level: " $(FLAT_DIR)/$$level.export.log; \
	done

# ----------------------------------------------------------------------------
# Flat checks
# ----------------------------------------------------------------------------
# Each mode and corner is timed in a session of its own, the four side by
# side on one thread each.
FLAT_TIMING_DIR := $(BUILD)/checks/flat_timing
FLAT_SCENES     := func_slow func_fast shift_slow shift_fast
FLAT_SCENE_TOOL  = FLAT_DIR=$(FLAT_DIR) $(LAYOUT) -no_init -no_splash -threads 1 -exit

check-flat-timing: flat-export
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/*.tsv $(FLAT_TIMING_DIR)/*.rpt $(FLAT_TIMING_DIR)/*.log $(FLAT_TIMING_DIR)/*.sdc
	@status=0; sessions=""; \
	for scene in $(FLAT_SCENES); do \
	    MODE=$${scene%_*} CORNER=$${scene#*_} CHECK_DIR=$(FLAT_TIMING_DIR) \
	        $(FLAT_SCENE_TOOL) checks/flat_timing.tcl > $(FLAT_TIMING_DIR)/$$scene.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for scene in $(FLAT_SCENES); do \
	    log=$(FLAT_TIMING_DIR)/$$scene.log; \
	    grep -E '^(FAIL|PASS (setup|hold|reference|parasitics)|parasitics|clock tree|flat timing)' $$log; \
	    grep -qE "^flat timing $${scene%_*}/$${scene#*_}: (all passed|FAIL)$$" $$log || tail -n 5 $$log; \
	    grep -qx "flat timing $${scene%_*}/$${scene#*_}: all passed" $$log || status=1; \
	done; \
	FLAT_SCENES="$(FLAT_SCENES)" CHECK_DIR=$(FLAT_TIMING_DIR) tclsh checks/flat_timing.tcl \
	    > $(FLAT_TIMING_DIR)/summary.log 2>&1 || status=1; \
	cat $(FLAT_TIMING_DIR)/summary.log; \
	grep -qx 'flat timing: all passed' $(FLAT_TIMING_DIR)/summary.log && exit $$status

check-clock-tree: flat-export
	@mkdir -p $(BUILD)/checks/clock_tree
	@status=0; \
	for corner in slow fast; do \
	    log=$(BUILD)/checks/clock_tree/clock_tree_$$corner.log; \
	    CORNER=$$corner CHECK_DIR=$(BUILD)/checks/clock_tree $(FLAT_TOOL) checks/clock_tree.tcl > $$log 2>&1; result=$$?; \
	    grep -E '^(FAIL|PASS|scene|parasitics|clock tree|corner +level|(slow|fast) +(u_slice|corr_top))' $$log; \
	    grep -qE '^clock tree: (all passed|FAIL)$$' $$log || tail -n 5 $$log; \
	    grep -q '^clock tree: all passed' $$log && [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

check-ir-total:
	@$(PYTHON_EXE) checks/ir_total.py $(SLICE_REPORT) $(TOP_REPORT)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# Every latch row carries a checker of its gate enable: four slices, each
# with nine FIFO rows and seven prefetch rows in each of four lanes.
XCHECK_ROWS       := 148
XCHECK_FAULTS     := $(sort $(wildcard tests/cases/bad_xcheck_*.patch))
XCHECK_FAULTS_DIR := $(BUILD)/checks/xcheck_faults

# $(call xcheck_rows,LOG): the rows checked and the rows whose enable was unknown
xcheck_rows = rows=$$(grep -c '^XCHECK ROW ' $(1)); \
    unknown_rows=$$(grep -c 'latch row gate enable is unknown' $(1)); \
    echo "$$rows latch rows checked, $$unknown_rows with an unknown gate enable"

check-xcheck:
	@mkdir -p $(BUILD)/checks/xcheck
	@$(MAKE) --no-print-directory sim-xcheck > $(BUILD)/checks/xcheck/xcheck.log 2>&1; status=$$?; \
	log=$(BUILD)/checks/xcheck/xcheck.log; \
	grep -E '^XCHECK (PASS|FAIL)|unknown|packets seen' $$log | head -n 20; \
	$(call xcheck_rows,$$log); \
	[ $$rows -eq $(XCHECK_ROWS) ] || { echo "FAIL check-xcheck: $$rows latch rows checked, not $(XCHECK_ROWS)"; exit 1; }; \
	grep -qx 'XCHECK PASS' $$log && [ $$unknown_rows -eq 0 ] && [ $$status -eq 0 ]

# A fault case passes only where the run fails on an unknown gate enable
# with every row checked.
.PHONY: check-xcheck-faults
check-xcheck-faults:
	@[ -n "$(XCHECK_FAULTS)" ] || { echo "FAIL check-xcheck-faults: no fault case in tests/cases"; exit 1; }
	@status=0; \
	for fault in $(XCHECK_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    work=$(abspath $(XCHECK_FAULTS_DIR))/$$name; \
	    rm -rf $$work && mkdir -p $$work/rtl && cp rtl/*.sv $$work/rtl/ || { status=1; continue; }; \
	    patch -s -p1 -d $$work < $$fault || { echo "FAIL $$name: the patch does not apply"; status=1; continue; }; \
	    $(MAKE) --no-print-directory sim-xcheck-copy XCHECK_COPY=$$work > $$work/run.log 2>&1; code=$$?; \
	    $(call xcheck_rows,$$work/run.log) > $$work/rows.txt; \
	    if [ $$code -ne 0 ] && [ $$rows -eq $(XCHECK_ROWS) ] && [ $$unknown_rows -gt 0 ]; then \
	        echo "PASS $$name: caught, $$(cat $$work/rows.txt)"; \
	    else \
	        echo "FAIL $$name: not caught (exit $$code, $$(cat $$work/rows.txt))"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case, the check it feeds and the item that must fail on it. The flat
# timing cases run in the func mode at the slow corner.
OWN_FAULTS := \
    bad_own_period.tcl:flat_timing:port_setup/func/slow/u_slice1/blk_in \
    bad_own_spef_missing.tcl:flat_timing:inputs \
    bad_own_spef_slice.tcl:flat_timing:parasitics/func/slow \
    bad_own_reference.tcl:flat_timing:reference/func/slow/clk \
    bad_own_output_budget.tcl:flat_timing:setup/func/slow \
    bad_own_scene_record.tsv:flat_summary:scenes \
    bad_own_clock_limit.tcl:clock_tree:insertion/slow \
    bad_own_ir_missing.json:ir_total:ir_drop_pct \
    bad_own_ir_over.json:ir_total:ir_total

# A case is caught when its item fails with a line that the intact inputs do
# not print, so that a standing failure cannot count as a catch.
check-own-faults: flat-export
	@mkdir -p $(OWN_FAULTS_DIR)/intact
	@rm -f $(OWN_FAULTS_DIR)/intact/*.tsv
	@MODE=func CORNER=slow CHECK_DIR=$(OWN_FAULTS_DIR)/intact $(FLAT_TOOL) checks/flat_timing.tcl > $(OWN_FAULTS_DIR)/intact.flat_timing.log 2>&1; \
	FLAT_SCENES=func_slow CHECK_DIR=$(OWN_FAULTS_DIR)/intact tclsh checks/flat_timing.tcl > $(OWN_FAULTS_DIR)/intact.flat_summary.log 2>&1; \
	CORNER=slow CHECK_DIR=$(OWN_FAULTS_DIR)/intact $(FLAT_TOOL) checks/clock_tree.tcl > $(OWN_FAULTS_DIR)/intact.clock_tree.log 2>&1; \
	$(PYTHON_EXE) checks/ir_total.py $(SLICE_REPORT) $(TOP_REPORT) > $(OWN_FAULTS_DIR)/intact.ir_total.log 2>&1; \
	status=0; \
	for fault in $(OWN_FAULTS); do \
	    file=tests/cases/$${fault%%:*}; rest=$${fault#*:}; check=$${rest%%:*}; item=$${rest#*:}; \
	    case=$$(basename $${file%.*}); log=$(OWN_FAULTS_DIR)/$$case.log; \
	    grep '^FAIL ' $(OWN_FAULTS_DIR)/intact.$$check.log > $(OWN_FAULTS_DIR)/intact.$$check.failures; \
	    if [ $$check = ir_total ]; then \
	        $(PYTHON_EXE) checks/ir_total.py $$file $$file > $$log 2>&1; \
	    elif [ $$check = flat_summary ]; then \
	        rm -rf $(OWN_FAULTS_DIR)/$$case; mkdir -p $(OWN_FAULTS_DIR)/$$case; cp $$file $(OWN_FAULTS_DIR)/$$case/func_slow.tsv; \
	        FLAT_SCENES=func_slow CHECK_DIR=$(OWN_FAULTS_DIR)/$$case tclsh checks/flat_timing.tcl > $$log 2>&1; \
	    else \
	        MODE=func CORNER=slow FAULT_CASE=$$file CHECK_DIR=$(OWN_FAULTS_DIR)/$$case $(FLAT_TOOL) checks/$$check.tcl > $$log 2>&1; \
	    fi; \
	    result=$$?; \
	    caught=$$(grep "^FAIL $$item: " $$log | grep -vxF -f $(OWN_FAULTS_DIR)/intact.$$check.failures | head -n 1); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$case: $$caught"; \
	    else \
	        echo "MISSED $$case: no new FAIL $$item (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status
