# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, their checks and manifest
# ----------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_FAULTS := $(BUILD)/handoff_faults
HANDOFF_ENV     = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
    MODEL_HOOK=$(if $(LAYOUT_MODEL_HOOK),$(abspath $(LAYOUT_MODEL_HOOK)))

# The target reads a finished build and names no stage as a prerequisite,
# because the stage rules hash their inputs by path and would rerun the
# flow in another build folder. Each input is tested in the recipe instead.
HANDOFF_INPUTS := \
    $(SLICE)/final.def $(SLICE)/final.gds \
    $(SLICE)/views/corr_slice.lef $(SLICE)/views/corr_slice.v \
    $(foreach corner,slow typ fast,$(SLICE)/views/corr_slice_$(corner).lib) \
    $(TOP)/$(FINAL_STAGE_corr_top).odb $(TOP)/$(FINAL_STAGE_corr_top).inputs \
    $(TOP)/final.def $(TOP)/final.gds $(TOP_REPORT)

# The subsystem is timed from a copy of the hand-off folder by another
# timer than sign-off's, with the kit's libraries alone. The cells' Liberty
# is the revision that sign-off reads, as the flow's platform carries it.
# The kit's later revision under PDK_ROOT has other tables, which give the
# subsystem 132 ps less setup slack at slow and 56 ps less hold slack at
# fast. With sign-off's revision the figures can differ from sign-off's
# only by the report's rounding to 1e-6 ns, and the tolerance is the 1 ps
# to which the project quotes slack.
STA                     ?= sta
HANDOFF_CELL_LIBS       ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_MEMORY_LIBS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SLACK_TOLERANCE := 0.001
HANDOFF_SCENES          := func_slow func_fast shift_slow shift_fast

# $(call handoff_sta,COPY,MODE,CORNER,RECORD,LOG), run inside the copy
handoff_sta = ( cd $(1) && HANDOFF_COPY=$(1) DESIGN=corr_top BLOCKS=corr_slice MODE=$(2) CORNER=$(3) \
    CELL_LIBS=$(abspath $(HANDOFF_CELL_LIBS)) MEMORY_LIBS=$(abspath $(HANDOFF_MEMORY_LIBS)) TIMING_RECORD=$(4) \
    $(STA) -no_init -no_splash -exit $(CURDIR)/flow/handoff_timing.tcl ) > $(5) 2>&1

# $(call handoff_manifest,FOLDER,LAYOUTS) lists the folder's views, the run
# whose final DEF they come from, and the kit's libraries they were timed with
handoff_manifest = $(PYTHON_EXE) flow/handoff_manifest.py --handoff $(1) --build $(BUILD) --signoff-runs $(SIGNOFF_RUNS) \
    --layouts $(2) --stage corr_slice=$(FINAL_STAGE_corr_slice) --stage corr_top=$(FINAL_STAGE_corr_top) \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,--library $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(corner).lib) \
    $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
        $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,--library $(HANDOFF_MEMORY_LIBS)/$(macro)_$(corner).lib))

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

# Constraints by mode, as sign-off reads them. They are resolved at each
# corner once the parasitics are written.
	$(PYTHON_EXE) flow/handoff_sdc.py modes signoff/corr_slice.toml corr_slice $(HANDOFF_WORK)
	$(PYTHON_EXE) flow/handoff_sdc.py modes signoff/corr_top.toml corr_top $(HANDOFF_WORK) \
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
	    VIEW_CORNER=$$corner $(HANDOFF_ENV) \
	    $(call layout_stage,corr_top,$(TOP),$(HANDOFF_WORK)/corr_top.func.free.sdc,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/corr_top.liberty_$$corner.log) || exit 1; \
	done

# Constraints resolved at each corner. Sign-off times every corner in a
# session of its own, and the register nearest the mean clock arrival
# differs by corner, so each corner gets a file of its own. The timer runs
# in OpenROAD, whose arrivals sign-off's procedures read.
	for level in corr_slice corr_top; do \
	    for source in $(HANDOFF_WORK)/$$level.*.signoff.sdc; do \
	        mode=$${source#$(HANDOFF_WORK)/$$level.}; mode=$${mode%.signoff.sdc}; \
	        for corner in slow typ fast; do \
	            log=$(HANDOFF_WORK)/$$level.$${mode}_$$corner.sdc.log; \
	            DESIGN=$$level RESULTS=$(BUILD)/$$level MODE=$$mode CORNER=$$corner $(HANDOFF_ENV) \
	                $(OPENROAD) -threads $(NUM_THREADS) -no_init -no_splash -exit flow/handoff_sdc.tcl > $$log 2>&1 \
	                || { tail -20 $$log; exit 1; }; \
	        done; \
	    done; \
	done

# Checks against the subsystem's sign-off run. The timing sessions read a
# fresh copy of the hand-off folder, two at a time.
	@status=0; \
	$(PYTHON_EXE) flow/handoff_sdc.py check $(HANDOFF)/*/*.sdc > $(HANDOFF_WORK)/check_sdc.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_sdc.log; \
	$(PYTHON_EXE) flow/handoff_checks.py views --config signoff/corr_top.toml --report $(TOP_REPORT) \
	    --stage-inputs $(TOP)/$(FINAL_STAGE_corr_top).inputs --build $(BUILD) --handoff $(HANDOFF) \
	    > $(HANDOFF_WORK)/check_views.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_views.log; \
	$(PYTHON_EXE) flow/handoff_checks.py budgets --signoff-timing $(dir $(TOP_REPORT))timing --handoff $(HANDOFF) \
	    > $(HANDOFF_WORK)/check_budgets.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_budgets.log; \
	copy=$$(mktemp -d); \
	cp -r $(HANDOFF)/. $$copy || status=1; \
	sessions=""; \
	for corner in slow fast; do \
	    ( result=0; \
	      for scene in $(HANDOFF_SCENES); do \
	          [ $${scene#*_} = $$corner ] || continue; \
	          $(call handoff_sta,$$copy,$${scene%_*},$$corner,$(abspath $(HANDOFF_WORK))/timing_$$scene.tsv,$(HANDOFF_WORK)/timing_$$scene.log) || result=1; \
	      done; \
	      exit $$result ) & \
	    sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	rm -rf $$copy; \
	for scene in $(HANDOFF_SCENES); do \
	    grep -q "^timing " $(HANDOFF_WORK)/timing_$$scene.log || tail -n 5 $(HANDOFF_WORK)/timing_$$scene.log; \
	done; \
	$(PYTHON_EXE) flow/handoff_checks.py slack --report $(TOP_REPORT) --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	    $(foreach scene,$(HANDOFF_SCENES),$(subst _,/,$(scene))=$(HANDOFF_WORK)/timing_$(scene).tsv) > $(HANDOFF_WORK)/check_slack.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_slack.log; \
	exit $$status

# Subsystem model against flat timing of the netlist with its parasitics
	@mkdir -p $(MODEL_WORK)
	$(PYTHON_EXE) flow/handoff_model.py harness --netlist $(HANDOFF)/corr_top/corr_top.v \
	    --timer-sdc $(call model_sdc,func) --transition $(MODEL_TRANSITION) --out $(MODEL_WORK)
	@status=0; \
	for corner in $(MODEL_CORNERS); do \
	    for view in model netlist; do \
	        record=$(MODEL_WORK)/arcs_$${view}_$$corner.tsv; rm -f $$record; \
	        CORNER=$$corner MODEL_VIEW=$$view MODEL_WORK=$(MODEL_WORK) ARC_RECORD=$$record $(HANDOFF_ENV) \
	        $(call model_sta,$(MODEL_WORK)/arcs_$${view}_$$corner.log) || status=1; \
	    done; \
	done; \
	$(PYTHON_EXE) flow/handoff_model.py check --tolerance $(MODEL_TOLERANCE) \
	    $(foreach mode,func shift,--timer-sdc $(mode)=$(call model_sdc,$(mode))) \
	    $(foreach corner,$(MODEL_CORNERS),--model $(corner)=$(HANDOFF)/corr_top/corr_top_$(corner).lib \
	        --arcs $(corner)=$(MODEL_WORK)/arcs_model_$(corner).tsv,$(MODEL_WORK)/arcs_netlist_$(corner).tsv) \
	    --report $(HANDOFF_WORK)/model_arcs.tsv --exceptions $(HANDOFF)/corr_top/corr_top_model_exceptions.txt \
	    > $(HANDOFF_WORK)/check_model.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_model.log; \
	exit $$status

# Manifest, once every check has passed
	@$(call handoff_manifest,$(HANDOFF),runs/layouts.tsv) > $(HANDOFF_WORK)/manifest.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/manifest.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case, the check it feeds and the item that must fail on it. A case is
# caught when that item fails with a line that the intact hand-off does not
# print. The hand-off must have been built first. A timing case is sourced
# in the timing session, and a copy case edits the copy of the hand-off
# folder that the session reads. Both time the scene that their item names.
# A budgets case edits a copy of the subsystem's constraints.
HANDOFF_CASES := \
    bad_handoff_macro.toml:views:macro/gds \
    bad_handoff_built.inputs:views:built/lib/slow \
    bad_handoff_fast_lib.tcl:timing:slack/func/fast/setup \
    bad_handoff_slow_reference.tcl:copy:slack/func/fast/hold \
    bad_handoff_slow_reference.tcl:budgets:budgets/func/fast \
    bad_handoff_unresolved.sdc:sdc:source \
    bad_handoff_report.json:slack:figures \
    bad_handoff_layouts.tsv:manifest:manifest

handoff-faults:
	@for file in $(HANDOFF_WORK)/check_sdc.log $(HANDOFF_WORK)/check_views.log $(HANDOFF_WORK)/check_budgets.log \
	    $(HANDOFF_WORK)/check_slack.log $(HANDOFF_WORK)/manifest.log; do \
	    [ -f $$file ] || { echo "FAIL inputs: $$file is missing, run make handoff first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@status=0; \
	for entry in $(HANDOFF_CASES); do \
	    file=tests/cases/$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; item=$${rest#*:}; \
	    name=$$(basename $${file%.*}); log=$(HANDOFF_FAULTS)/$$name.$$check.log; \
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
	    elif [ $$check = manifest ]; then \
	        intact=$(HANDOFF_WORK)/manifest.log; \
	        copy=$$(mktemp -d); cp -r $(HANDOFF)/. $$copy; \
	        $(call handoff_manifest,$$copy,$$file) > $$log 2>&1; \
	        result=$$?; rm -rf $$copy; (exit $$result); \
	    elif [ $$check = sdc ]; then \
	        intact=$(HANDOFF_WORK)/check_sdc.log; \
	        $(PYTHON_EXE) flow/handoff_sdc.py check $$file > $$log 2>&1; \
	    elif [ $$check = budgets ]; then \
	        intact=$(HANDOFF_WORK)/check_budgets.log; \
	        copy=$(HANDOFF_FAULTS)/$$name.constraints; mkdir -p $$copy/corr_top; \
	        cp $(HANDOFF)/corr_top/*.sdc $$copy/corr_top/ && tclsh $$file $$copy; \
	        $(PYTHON_EXE) flow/handoff_checks.py budgets --signoff-timing $(dir $(TOP_REPORT))timing --handoff $$copy > $$log 2>&1; \
	    else \
	        intact=$(HANDOFF_WORK)/check_slack.log; \
	        scene=$${item#slack/}; mode=$${scene%%/*}; corner=$${scene#*/}; corner=$${corner%%/*}; \
	        copy=$$(mktemp -d); cp -r $(HANDOFF)/. $$copy; \
	        export FAULT_CASE=; \
	        if [ $$check = copy ]; then tclsh $$file $$copy; else FAULT_CASE=$(CURDIR)/$$file; fi; \
	        $(call handoff_sta,$$copy,$$mode,$$corner,$(abspath $(HANDOFF_FAULTS))/$$name.tsv,$(HANDOFF_FAULTS)/$$name.timing.log); \
	        rm -rf $$copy; \
	        $(PYTHON_EXE) flow/handoff_checks.py slack --report $(TOP_REPORT) --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	            $$mode/$$corner=$(HANDOFF_FAULTS)/$$name.tsv > $$log 2>&1; \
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

# ----------------------------------------------------------------------------
# Subsystem model
# ----------------------------------------------------------------------------
# The model is timed as one cell of a harness and the netlist with its
# parasitics as its own, both with the func mode's clocks, derates and
# loads and a slew between two of the model's table points at every input.
# Both sessions run in OpenSTA, the timer of the hand-off timing check,
# which gives sign-off's slack. The router's timer puts up to 26% more delay
# on a wire from an input port that only a slew drives (fe_data[12] on
# spine 23: 0.0969 ns against OpenSTA's 0.0770), while the model, written
# by the router, carries OpenSTA's figure; with the router's timer the flat
# side read 10 setup arcs of spine 23 up to 19.9 ps tighter. In OpenSTA the
# arcs of release 1.0 agree within 8.0 ps at slow, and no closer with slews
# and loads on the table points, so the gap is not the interpolation of the
# model's tables. The tolerance of 10 ps covers it and stays below the 17 ps
# by which the router's own extraction moved registers (top 25).
MODEL_WORK       := $(HANDOFF_WORK)/model
MODEL_FAULTS     := $(BUILD)/handoff_model_faults
MODEL_CORNERS    := slow fast
MODEL_TRANSITION := 0.15
MODEL_TOLERANCE  := 0.010

# $(call model_sta,LOG) times the harness or netlist of flow/handoff_model.tcl
model_sta = DESIGN=corr_top SDC=$(MODEL_WORK)/harness.sdc \
    $(STA) -no_init -no_splash -exit flow/handoff_model.tcl > $(1) 2>&1 || { tail -20 $(1); false; }

# $(call model_sdc,MODE): the mode's hand-off constraints as the timer holds
# them, resolved at slow, where the exceptions are the same as at every corner
model_sdc = $(HANDOFF)/corr_top/corr_top.$(1)_slow.sdc

# Each case is sourced while the slow model is written, and is caught when
# both sessions finish and the check fails with an arc beyond the tolerance
# that the intact hand-off does not print.
MODEL_FAULT_CASES := bad_handoff_model_router_rc.tcl

.PHONY: handoff-model-faults

handoff-model-faults:
	@for file in $(HANDOFF_WORK)/check_model.log $(MODEL_WORK)/arcs_netlist_slow.tsv; do \
	    [ -f $$file ] || { echo "FAIL inputs: $$file is missing, run make handoff first"; exit 1; }; \
	done
	@rm -rf $(MODEL_FAULTS)
	@status=0; \
	for case in $(MODEL_FAULT_CASES); do \
	    name=$$(basename $$case .tcl); dir=$(MODEL_FAULTS)/$$name; mkdir -p $$dir; sessions=finished; \
	    VIEW_CORNER=slow FAULT_CASE=tests/cases/$$case MODEL_LIB=$$dir/corr_top_slow.lib $(HANDOFF_ENV) \
	    $(call layout_stage,corr_top,$(TOP),$(HANDOFF_WORK)/corr_top.func.free.sdc,flow/handoff_liberty.tcl,$$dir/liberty.log) || sessions=failed; \
	    CORNER=slow MODEL_VIEW=model MODEL_LIB=$$dir/corr_top_slow.lib MODEL_WORK=$(MODEL_WORK) ARC_RECORD=$$dir/arcs_model_slow.tsv $(HANDOFF_ENV) \
	    $(call model_sta,$$dir/arcs_model_slow.log) || sessions=failed; \
	    $(PYTHON_EXE) flow/handoff_model.py check --tolerance $(MODEL_TOLERANCE) \
	        $(foreach mode,func shift,--timer-sdc $(mode)=$(call model_sdc,$(mode))) \
	        --model slow=$$dir/corr_top_slow.lib --arcs slow=$$dir/arcs_model_slow.tsv,$(MODEL_WORK)/arcs_netlist_slow.tsv \
	        --report $$dir/model_arcs.tsv --exceptions $$dir/corr_top_model_exceptions.txt > $$dir/check.log 2>&1; \
	    result=$$?; \
	    caught=$$(grep "^FAIL arcs/.* on the model and .* flat" $$dir/check.log | grep -vxF -f $(HANDOFF_WORK)/check_model.log | head -n 1); \
	    if [ $$sessions = finished ] && [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$name: $$caught"; \
	    else \
	        echo "MISSED $$name: no new arc beyond the tolerance (sessions $$sessions, exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status
