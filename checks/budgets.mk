# ----------------------------------------------------------------------------
# budgets.mk  Slice port budgets measured flat in every instance
# ----------------------------------------------------------------------------

PORT_BUDGETS_DIR := $(BUILD)/checks/port_budgets
BUDGET_FAULTS_DIR := $(BUILD)/checks/budgets_faults

.PHONY: check-port-budgets check-port-budget-faults

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# The slow and fast corners are timed side by side, each in its own session
# on half the threads, and judged together afterwards.
check-port-budgets: flat-export
	@mkdir -p $(PORT_BUDGETS_DIR)
	@rm -f $(PORT_BUDGETS_DIR)/*.tsv $(PORT_BUDGETS_DIR)/*.txt $(PORT_BUDGETS_DIR)/*.log $(PORT_BUDGETS_DIR)/*.spef
	@threads=$$(( $(NUM_THREADS) > 1 ? $(NUM_THREADS) / 2 : 1 )); status=0; sessions=""; \
	for corner in slow fast; do \
	    MODE=func CORNER=$$corner FLAT_DIR=$(FLAT_DIR) CHECK_DIR=$(PORT_BUDGETS_DIR) \
	        $(LAYOUT) -no_init -no_splash -threads $$threads -exit checks/port_budgets.tcl \
	        > $(PORT_BUDGETS_DIR)/func_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	grep -hE '^(FAIL|reference|port budgets)' $(PORT_BUDGETS_DIR)/func_slow.log $(PORT_BUDGETS_DIR)/func_fast.log; \
	CHECK_DIR=$(PORT_BUDGETS_DIR) tclsh checks/port_budgets.tcl > $(PORT_BUDGETS_DIR)/summary.log 2>&1 || status=1; \
	cat $(PORT_BUDGETS_DIR)/summary.log; \
	grep -qx 'port budgets: all passed' $(PORT_BUDGETS_DIR)/summary.log && exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case and the item that must fail on it. The cases change the budgets
# alone, so they are judged against the records of the last measurement, and
# a case is caught only by a failure that the intact budgets do not show.
BUDGET_FAULTS := \
    bad_budget_tight.tcl:budget/slow/u_slice3/blk_in \
    bad_budget_missing.tcl:budget/u_slice0/res_out

check-port-budget-faults:
	@mkdir -p $(BUDGET_FAULTS_DIR)
	@rm -f $(BUDGET_FAULTS_DIR)/*
	@cp $(PORT_BUDGETS_DIR)/func_slow.tsv $(PORT_BUDGETS_DIR)/func_fast.tsv $(BUDGET_FAULTS_DIR)/ || exit 1
	@CHECK_DIR=$(BUDGET_FAULTS_DIR) tclsh checks/port_budgets.tcl > $(BUDGET_FAULTS_DIR)/intact.log 2>&1; \
	grep '^FAIL ' $(BUDGET_FAULTS_DIR)/intact.log > $(BUDGET_FAULTS_DIR)/intact.failures; \
	status=0; \
	for fault in $(BUDGET_FAULTS); do \
	    file=tests/cases/$${fault%%:*}; item=$${fault#*:}; \
	    case=$$(basename $${file%.*}); log=$(BUDGET_FAULTS_DIR)/$$case.log; \
	    BUDGET_CASE=$$file CHECK_DIR=$(BUDGET_FAULTS_DIR) tclsh checks/port_budgets.tcl > $$log 2>&1; result=$$?; \
	    caught=$$(grep "^FAIL $$item: " $$log | grep -vxF -f $(BUDGET_FAULTS_DIR)/intact.failures | head -n 1); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$case: $$caught"; \
	    else \
	        echo "MISSED $$case: no new FAIL $$item (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status
