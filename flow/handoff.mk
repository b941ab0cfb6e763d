# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, their checks and manifest
# ----------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_FAULTS := $(BUILD)/handoff_faults
HANDOFF_ENV     = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

# The target reads a finished build and names no stage as a prerequisite,
# because the stage rules hash their inputs by path and would rerun the
# flow in another build folder. Each input is tested in the recipe instead.
HANDOFF_INPUTS := \
    $(SLICE)/final.def $(SLICE)/final.gds \
    $(SLICE)/views/corr_slice.lef $(SLICE)/views/corr_slice.v \
    $(foreach corner,slow typ fast,$(SLICE)/views/corr_slice_$(corner).lib) \
    $(TOP)/$(FINAL_STAGE_corr_top).odb $(TOP)/$(FINAL_STAGE_corr_top).inputs \
    $(TOP)/final.def $(TOP)/final.gds $(TOP_REPORT)

# The top is timed on the hand-off views as sign-off times it: the same
# timer, layout, constraints and extraction, so the figures can differ only
# by the report's rounding to 1e-6 ns. The tolerance is the 1 ps to which
# the project quotes slack.
HANDOFF_SLACK_TOLERANCE := 0.001
HANDOFF_SCENES          := func_slow func_fast

.PHONY: handoff handoff-faults

handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "FAIL inputs: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@mkdir -p $(HANDOFF)/corr_slice $(HANDOFF)/corr_top $(HANDOFF_WORK)

# Layouts, and the slice views that the subsystem was built on
	cp $(SLICE)/final.gds $(HANDOFF)/corr_slice/corr_slice.gds
	cp $(TOP)/final.gds $(HANDOFF)/corr_top/corr_top.gds
	cp $(SLICE)/views/corr_slice.lef $(HANDOFF)/corr_slice/corr_slice.lef
	cp $(SLICE)/views/corr_slice.v $(HANDOFF)/corr_slice/corr_slice_stub.v
	for corner in slow typ fast; do \
	    cp $(SLICE)/views/corr_slice_$$corner.lib $(HANDOFF)/corr_slice/corr_slice_$$corner.lib || exit 1; \
	done

# Constraints by mode
	$(PYTHON_EXE) flow/handoff_sdc.py signoff/corr_slice.toml corr_slice $(HANDOFF)/corr_slice
	$(PYTHON_EXE) flow/handoff_sdc.py signoff/corr_top.toml corr_top $(HANDOFF)/corr_top \
	    --free $(HANDOFF_WORK)/corr_top.func.free.sdc

# Netlists and parasitics from each final DEF
	for level in corr_slice corr_top; do \
	    $(HANDOFF_ENV) $(call layout_stage,$$level,$(BUILD)/$$level,constraints/$$level.func.sdc,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/$$level.netlist.log) || exit 1; \
	    log=$(HANDOFF_WORK)/$$level.parasitics.log; \
	    DESIGN=$$level RESULTS=$(BUILD)/$$level NUM_THREADS=$(NUM_THREADS) $(HANDOFF_ENV) \
	        $(OPENROAD) -threads $(NUM_THREADS) -no_init -no_splash -exit flow/handoff_parasitics.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	done

# Subsystem abstract and timing views, each corner in a session of its own
	FINAL_STAGE=$(FINAL_STAGE_corr_top) $(HANDOFF_ENV) $(call layout_stage,corr_top,$(TOP),constraints/corr_top.func.sdc,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/corr_top.abstract.log)
	for corner in slow typ fast; do \
	    FINAL_STAGE=$(FINAL_STAGE_corr_top) VIEW_CORNER=$$corner $(HANDOFF_ENV) \
	    $(call layout_stage,corr_top,$(TOP),$(HANDOFF_WORK)/corr_top.func.free.sdc,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/corr_top.liberty_$$corner.log) || exit 1; \
	done

# Checks against the subsystem's sign-off run. The timer runs in OpenROAD,
# because the router's timer read an output timed against a reference pin
# 58 ps lower than sign-off on sign-off's own parasitics (top 25).
	@status=0; \
	$(PYTHON_EXE) flow/handoff_checks.py views --config signoff/corr_top.toml --report $(TOP_REPORT) \
	    --stage-inputs $(TOP)/$(FINAL_STAGE_corr_top).inputs --build $(BUILD) --handoff $(HANDOFF) \
	    > $(HANDOFF_WORK)/check_views.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_views.log; \
	sessions=""; \
	for scene in $(HANDOFF_SCENES); do \
	    DESIGN=corr_top RESULTS=$(TOP) MODE=$${scene%_*} CORNER=$${scene#*_} \
	    TIMING_RECORD=$(HANDOFF_WORK)/timing_$$scene.tsv $(HANDOFF_ENV) \
	        $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/handoff_timing.tcl \
	        > $(HANDOFF_WORK)/timing_$$scene.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for scene in $(HANDOFF_SCENES); do \
	    grep -q "^timing " $(HANDOFF_WORK)/timing_$$scene.log || tail -n 5 $(HANDOFF_WORK)/timing_$$scene.log; \
	done; \
	$(PYTHON_EXE) flow/handoff_checks.py slack --report $(TOP_REPORT) --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	    $(foreach scene,$(HANDOFF_SCENES),$(subst _,/,$(scene))=$(HANDOFF_WORK)/timing_$(scene).tsv) > $(HANDOFF_WORK)/check_slack.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_slack.log; \
	exit $$status

# Manifest, once every check has passed
	$(PYTHON_EXE) flow/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --signoff-runs $(SIGNOFF_RUNS) \
	    --runs runs/runs.rst --stage corr_slice=$(FINAL_STAGE_corr_slice) --stage corr_top=$(FINAL_STAGE_corr_top)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case, the check it feeds and the item that must fail on it. A case is
# caught when that item fails with a line that the intact hand-off does not
# print. The hand-off must have been built first.
HANDOFF_CASES := \
    bad_handoff_macro.toml:views:macro/gds \
    bad_handoff_built.inputs:views:built/lib/slow \
    bad_handoff_fast_lib.tcl:timing:slack/func/fast/setup \
    bad_handoff_report.json:slack:figures

handoff-faults:
	@for file in $(HANDOFF_WORK)/check_views.log $(HANDOFF_WORK)/check_slack.log; do \
	    [ -f $$file ] || { echo "FAIL inputs: $$file is missing, run make handoff first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@status=0; \
	for entry in $(HANDOFF_CASES); do \
	    file=tests/cases/$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; item=$${rest#*:}; \
	    name=$$(basename $${file%.*}); log=$(HANDOFF_FAULTS)/$$name.log; \
	    if [ $$check = views ]; then \
	        intact=$(HANDOFF_WORK)/check_views.log; \
	        config=signoff/corr_top.toml; stage_inputs=$(TOP)/$(FINAL_STAGE_corr_top).inputs; \
	        case $$file in *.toml) config=$$file;; *.inputs) stage_inputs=$$file;; esac; \
	        $(PYTHON_EXE) flow/handoff_checks.py views --config $$config --report $(TOP_REPORT) \
	            --stage-inputs $$stage_inputs --build $(BUILD) --handoff $(HANDOFF) > $$log 2>&1; \
	    elif [ $$check = slack ]; then \
	        intact=$(HANDOFF_WORK)/check_slack.log; \
	        $(PYTHON_EXE) flow/handoff_checks.py slack --report $$file --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	            $(foreach scene,$(HANDOFF_SCENES),$(subst _,/,$(scene))=$(HANDOFF_WORK)/timing_$(scene).tsv) > $$log 2>&1; \
	    else \
	        intact=$(HANDOFF_WORK)/check_slack.log; \
	        DESIGN=corr_top RESULTS=$(TOP) MODE=func CORNER=fast FAULT_CASE=$$file \
	        TIMING_RECORD=$(HANDOFF_FAULTS)/$$name.tsv $(HANDOFF_ENV) \
	            $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/handoff_timing.tcl > $(HANDOFF_FAULTS)/$$name.timing.log 2>&1; \
	        $(PYTHON_EXE) flow/handoff_checks.py slack --report $(TOP_REPORT) --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	            func/fast=$(HANDOFF_FAULTS)/$$name.tsv > $$log 2>&1; \
	    fi; \
	    result=$$?; \
	    caught=$$(grep "^FAIL $$item: " $$log | grep -vxF -f $$intact | head -n 1); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$name: $$caught"; \
	    else \
	        echo "MISSED $$name: no new FAIL $$item (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status
