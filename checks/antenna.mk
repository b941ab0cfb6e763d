# ----------------------------------------------------------------------------
# antenna.mk  Strict antenna check of both levels' GDS
# ----------------------------------------------------------------------------

ANTENNA_DIR    ?= $(BUILD)/checks/antenna
ANTENNA_LEVELS ?= corr_slice corr_top

ANTENNA_GDS_corr_slice  ?= $(SLICE)/final.gds
ANTENNA_DEFS_corr_slice ?= $(SLICE)/final.def
ANTENNA_GDS_corr_top    ?= $(TOP)/final.gds
ANTENNA_DEFS_corr_top   ?= $(TOP)/final.def $(SLICE)/final.def

.PHONY: check-antenna-strict check-antenna-faults

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
# $(call antenna_strict,TOP_CELL,GDS,DEFS,FOLDER)
antenna_strict = mkdir -p $(4); \
    $(PYTHON_EXE) checks/antenna_strict.py --gds $(2) --top $(1) $(addprefix --def ,$(3)) \
        --out $(4) --threads $(NUM_THREADS) > $(4)/antenna_strict.log 2>&1

# The deck runs on one core whatever the thread count, for about 25 minutes
# on the slice and 45 on the top. Run it in the background, or narrow
# ANTENNA_LEVELS to one level.
check-antenna-strict:
	@status=0; \
	$(foreach level,$(ANTENNA_LEVELS), \
	    $(call antenna_strict,$(level),$(ANTENNA_GDS_$(level)),$(ANTENNA_DEFS_$(level)),$(ANTENNA_DIR)/$(level)); \
	    result=$$?; cat $(ANTENNA_DIR)/$(level)/antenna_strict.log; [ $$result -eq 0 ] || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
ANTENNA_CASES := $(ANTENNA_DIR)/cases

$(ANTENNA_CASES)/antenna_bad.gds: tests/cases/antenna_cases.py
	@$(PYTHON_EXE) $< $(@D)

# run takes a name, a top cell and the check's options. expect takes the
# name, the exit status wanted and the lines that must stand in the output.
check-antenna-faults: $(ANTENNA_CASES)/antenna_bad.gds
	@status=0; \
	expect() { \
	    name=$$1; wanted=$$2; shift 2; log=$(ANTENNA_CASES)/$$name/antenna_strict.log; \
	    result=$$(cat $(ANTENNA_CASES)/$$name.status); missed=""; \
	    for line in "$$@"; do grep -qF -- "$$line" $$log || missed="$$line"; done; \
	    if [ "$$result" = "$$wanted" ] && [ -z "$$missed" ]; then \
	        verdict=caught; [ "$$wanted" = 0 ] && verdict=passed; \
	        echo "$$verdict $$name: exit $$result, $$(grep -c '^FAIL ' $$log) FAIL lines"; \
	    else \
	        echo "MISSED $$name: exit $$result, wanted $$wanted, line '$$missed'"; status=1; \
	    fi; \
	}; \
	run() { \
	    name=$$1; top=$$2; shift 2; mkdir -p $(ANTENNA_CASES)/$$name; \
	    $(PYTHON_EXE) checks/antenna_strict.py --top $$top --out $(ANTENNA_CASES)/$$name --threads $(NUM_THREADS) "$$@" \
	        > $(ANTENNA_CASES)/$$name/antenna_strict.log 2>&1; \
	    echo $$? > $(ANTENNA_CASES)/$$name.status; \
	}; \
	run bad antenna_bad --gds $(ANTENNA_CASES)/antenna_bad.gds \
	    --def $(ANTENNA_CASES)/antenna_bad.def --def $(ANTENNA_CASES)/antenna_bad_block.def; \
	expect bad 1 "FAIL Ant.b_Metal2 long_wire: ratio 800.0" "FAIL Ant.b_Metal2 late_diode: ratio 600.1" \
	    "FAIL Ant.b_Metal2 block_wire (into u_block/in): ratio 501.7" \
	    "FAIL Ant.b_Metal2 near_limit: ratio 210.0 against 200, 2 gates (within 220)" "antenna strict antenna_bad: FAIL"; \
	run clean antenna_clean --gds $(ANTENNA_CASES)/antenna_clean.gds --def $(ANTENNA_CASES)/antenna_clean.def; \
	expect clean 0 "antenna strict antenna_clean: PASS"; \
	run missing antenna_clean --gds $(ANTENNA_CASES)/antenna_missing.gds; \
	expect missing 1 "FAIL input: no GDS"; \
	run unreadable antenna_clean --gds $(ANTENNA_CASES)/antenna_clean.gds --report $(ANTENNA_CASES)/antenna_unreadable.lyrdb; \
	expect unreadable 1 "FAIL report:"; \
	run wrong_cell antenna_other --gds $(ANTENNA_CASES)/antenna_clean.gds; \
	expect wrong_cell 1 "FAIL deck: klayout exited"; \
	exit $$status
