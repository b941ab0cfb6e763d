# ----------------------------------------------------------------------------
# checks.mk  Floorplan, scan, shift and flow checks of the levels
# ----------------------------------------------------------------------------

CHECKS     := $(BUILD)/checks
CHECK_TOOL  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-faults

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# $(call floorplan_check,LEVEL,DEF,LOG)
floorplan_check = DESIGN=$(1) PLACED_DEF=$(2) $(CHECK_TOOL) checks/floorplan_targets.tcl > $(3) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) |^(utilization|scan chains) of ' $(3); \
    grep -q '^floorplan targets of .*: all passed' $(3) && [ $$status -eq 0 ]

check-floorplan-slice:
	@mkdir -p $(CHECKS)/corr_slice
	@$(call floorplan_check,corr_slice,$(SLICE)/4_place.def,$(CHECKS)/corr_slice/floorplan.log)

check-floorplan-top:
	@mkdir -p $(CHECKS)/corr_top
	@if [ ! -f $(TOP)/4_place.def ]; then echo "FAIL floorplan: corr_top not built ($(TOP)/4_place.def)"; exit 1; fi
	@$(call floorplan_check,corr_top,$(TOP)/4_place.def,$(CHECKS)/corr_top/floorplan.log)

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
# Each case and the item that must fail on it
FLOORPLAN_FAULTS := \
    bad_sram_rotated:macro_orientation \
    bad_pin_south:pin_sides \
    bad_cell_in_halo:keep_outs \
    bad_chain_cut:scan_chains \
    bad_chain_enable:scan_enable \
    bad_utilization_low:utilization \
    bad_utilization_high:utilization

$(CHECKS)/faults/%.def: tests/cases/%.tcl checks/damage.tcl checks/scan_trace.tcl $(SLICE)/4_place.def
	@mkdir -p $(@D)
	@DESIGN=corr_slice PLACED_DEF=$(SLICE)/4_place.def FAULT_CASE=$< DAMAGED_DEF=$@ \
	    $(CHECK_TOOL) checks/damage.tcl > $(@D)/$*.damage.log 2>&1 || { tail -5 $(@D)/$*.damage.log; false; }

# A case is caught when the expected item fails with a line that the intact
# level does not print, so that a standing failure cannot count as a catch.
check-floorplan-faults: $(foreach fault,$(FLOORPLAN_FAULTS),$(CHECKS)/faults/$(word 1,$(subst :, ,$(fault))).def)
	@intact=$(CHECKS)/faults/intact.floorplan.log; \
	DESIGN=corr_slice PLACED_DEF=$(SLICE)/4_place.def $(CHECK_TOOL) checks/floorplan_targets.tcl > $$intact 2>&1; \
	grep '^FAIL ' $$intact > $(CHECKS)/faults/intact.failures; \
	status=0; \
	for fault in $(FLOORPLAN_FAULTS); do \
	    case=$${fault%%:*}; item=$${fault#*:}; log=$(CHECKS)/faults/$$case.floorplan.log; \
	    DESIGN=corr_slice PLACED_DEF=$(CHECKS)/faults/$$case.def $(CHECK_TOOL) checks/floorplan_targets.tcl > $$log 2>&1; \
	    result=$$?; \
	    caught=$$(grep "^FAIL $$item: " $$log | grep -vxF -f $(CHECKS)/faults/intact.failures | head -n 1); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$case: $$caught"; \
	    else \
	        echo "MISSED $$case: no new FAIL $$item (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------
# The gate judges a level's last layout stage, and fails on any item that
# signoff/pending does not list.
.PHONY: check-flow-slice check-flow-top check-flow-faults

# $(call flow_gate,LEVEL,RESULTS,LOG)
flow_gate = mkdir -p $(dir $(3)); $(call layout_stage,$(1),$(2),constraints/$(1).func.sdc,checks/flow_gate.tcl,$(3)); \
    status=$$?; grep -E '^(PASS|FAIL|PENDING) |^gate: ' $(3); [ $$status -eq 0 ]

check-flow-slice:
	@$(call flow_gate,corr_slice,$(SLICE),$(CHECKS)/corr_slice/flow_gate.log)

# The hold stage's functional slack is a step of its own, which the gate
# reads in place of the stage's summary.
FLOW_GATE_SUMMARY_corr_top := $(if $(filter 10_hold,$(FINAL_STAGE_corr_top)),$(TOP)/reports/10_hold.func_summary.rpt)

check-flow-top: $(FLOW_GATE_SUMMARY_corr_top)
	@$(call flow_gate,corr_top,$(TOP),$(CHECKS)/corr_top/flow_gate.log)

# Each case and the item that must fail on it. A case is caught when that
# item fails with a line that the intact level does not print.
FLOW_FAULTS := flow_bad_sdc:flow_slice_sdc flow_unconstrained:flow_slice_setup \
               flow_unplaced_macro:flow_slice_macros
FLOW_FAULT_DIR := $(CHECKS)/flow_faults

$(FLOW_FAULT_DIR)/flow_unplaced_macro.odb: tests/cases/flow_unplaced_macro.tcl $(SLICE)/4_place.odb
	@mkdir -p $(@D)
	@GATE_SOURCE=$(SLICE)/4_place.odb GATE_DB=$@ \
	    $(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,$<,$(@D)/flow_unplaced_macro.damage.log)

check-flow-faults: $(FLOW_FAULT_DIR)/flow_unplaced_macro.odb
	@mkdir -p $(FLOW_FAULT_DIR)
	@$(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,checks/flow_gate.tcl,$(FLOW_FAULT_DIR)/intact.log) > /dev/null || true
	@grep '^FAIL ' $(FLOW_FAULT_DIR)/intact.log > $(FLOW_FAULT_DIR)/intact.failures || true
	@status=0; \
	for fault in $(FLOW_FAULTS); do \
	    case=$${fault%%:*}; item=$${fault#*:}; log=$(FLOW_FAULT_DIR)/$$case.log; \
	    if [ -f tests/cases/$$case.sdc ]; then variables="GATE_SDC=tests/cases/$$case.sdc"; \
	    else variables="GATE_DB=$(FLOW_FAULT_DIR)/$$case.odb"; fi; \
	    ( export $$variables; $(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,checks/flow_gate.tcl,$$log) ) > /dev/null; \
	    result=$$?; \
	    caught=$$(grep "^FAIL $$item: " $$log | grep -vxF -f $(FLOW_FAULT_DIR)/intact.failures | head -n 1); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$case: $$caught"; \
	    else \
	        echo "MISSED $$case: no new FAIL $$item (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Damaged copies of the subsystem's functional summary, each made by a sed
# script from the real one and read by the gate on the intact layout. The
# slack item must fail on each with a line that the intact layout does not
# print.
FLOW_TOP_FAULTS    := flow_func_hold_negative flow_func_setup_missing
FLOW_TOP_FAULT_DIR := $(CHECKS)/flow_top_faults

.PHONY: check-flow-top-faults
check-flow-top-faults: $(FLOW_GATE_SUMMARY_corr_top)
	@if [ -z "$(FLOW_GATE_SUMMARY_corr_top)" ]; then echo "FAIL flow_top_faults: corr_top does not end at 10_hold"; exit 1; fi
	@mkdir -p $(FLOW_TOP_FAULT_DIR)
	@$(call layout_stage,corr_top,$(TOP),constraints/corr_top.func.sdc,checks/flow_gate.tcl,$(FLOW_TOP_FAULT_DIR)/intact.log) > /dev/null || true
	@grep '^FAIL ' $(FLOW_TOP_FAULT_DIR)/intact.log > $(FLOW_TOP_FAULT_DIR)/intact.failures || true
	@grep -E '^(PASS|FAIL|PENDING) flow_top_slack: ' $(FLOW_TOP_FAULT_DIR)/intact.log | sed 's/^/intact: /' | grep . \
	    || { echo "FAIL flow_top_faults: the intact layout prints no slack item"; exit 1; }
	@status=0; \
	for case in $(FLOW_TOP_FAULTS); do \
	    log=$(FLOW_TOP_FAULT_DIR)/$$case.log; summary=$(FLOW_TOP_FAULT_DIR)/$$case.rpt; \
	    sed -f tests/cases/$$case.sed $(FLOW_GATE_SUMMARY_corr_top) > $$summary || { echo "MISSED $$case: no damaged copy"; status=1; continue; }; \
	    if cmp -s $$summary $(FLOW_GATE_SUMMARY_corr_top); then echo "MISSED $$case: the copy is not damaged"; status=1; continue; fi; \
	    ( export GATE_SUMMARY=$$summary; $(call layout_stage,corr_top,$(TOP),constraints/corr_top.func.sdc,checks/flow_gate.tcl,$$log) ) > /dev/null; \
	    result=$$?; \
	    caught=$$(grep "^FAIL flow_top_slack: " $$log | grep -vxF -f $(FLOW_TOP_FAULT_DIR)/intact.failures | head -n 1); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$case: $$caught"; \
	    else \
	        echo "MISSED $$case: no new FAIL flow_top_slack (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Shift simulation inputs
# ----------------------------------------------------------------------------
# The netlists of the final layouts, the chain lengths counted on them, and
# cell models generated from the slow Liberty of the kit.
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SHIFT_MODELS   := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_LIBERTY    = $(shell DESIGN=corr_slice tclsh checks/liberty_path.tcl)

$(CHECKS)/cells.v: checks/liberty_models.py flow/settings/kit.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) checks/liberty_models.py $(CELL_LIBERTY) $@

# Each level's final DEF, written from its FINAL_STAGE database, is named
# by its absolute path. No rule of the flow matches that name, so make only
# compares its date and never reruns a stage for the check.
SHIFT_DEF_corr_slice := $(abspath $(SLICE)/final.def)
SHIFT_DEF_corr_top   := $(abspath $(TOP)/final.def)

$(SHIFT_DEF_corr_slice) $(SHIFT_DEF_corr_top):
	@echo "FAIL scan_shift: no final layout ($@)"; false

$(CHECKS)/corr_slice/netlist.v $(CHECKS)/corr_slice/chains.f &: $(SHIFT_DEF_corr_slice) checks/scan_netlist.tcl checks/scan_trace.tcl
	@mkdir -p $(@D)
	DESIGN=corr_slice LAYOUT_DEF=$< SCAN_DIR=$(@D) $(CHECK_TOOL) checks/scan_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; false; }

$(CHECKS)/corr_top/netlist.v $(CHECKS)/corr_top/chains.f &: $(SHIFT_DEF_corr_top) $(CHECKS)/corr_slice/chains.f checks/scan_netlist.tcl checks/scan_trace.tcl
	@mkdir -p $(@D)
	DESIGN=corr_top LAYOUT_DEF=$< SCAN_DIR=$(@D) BLOCK_LENGTHS=$(CHECKS)/corr_slice/chains.f \
	    $(CHECK_TOOL) checks/scan_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; false; }

# ----------------------------------------------------------------------------
# Damaged final slices
# ----------------------------------------------------------------------------
# Each case and the chain that must fail on it. The case damages the final
# slice, and its netlist is simulated against the intact slice's lengths
# and connections.
SHIFT_FAULTS := bad_chain_cut:1 bad_chain_enable:2

$(CHECKS)/shift_faults/%/damaged.def: tests/cases/%.tcl checks/damage.tcl checks/scan_trace.tcl $(SHIFT_DEF_corr_slice)
	@mkdir -p $(@D)
	@DESIGN=corr_slice PLACED_DEF=$(SHIFT_DEF_corr_slice) FAULT_CASE=$< DAMAGED_DEF=$@ \
	    $(CHECK_TOOL) checks/damage.tcl > $(@D)/damage.log 2>&1 || { tail -5 $(@D)/damage.log; false; }

$(CHECKS)/shift_faults/%/netlist.v: $(CHECKS)/shift_faults/%/damaged.def $(CHECKS)/corr_slice/chains.f checks/scan_netlist.tcl
	@mkdir -p $(@D)
	DESIGN=corr_slice LAYOUT_DEF=$< SCAN_DIR=$(@D) NETLIST_ONLY=1 $(CHECK_TOOL) checks/scan_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; false; }
	cp $(CHECKS)/corr_slice/chains.f $(CHECKS)/corr_slice/dut.svh $(@D)/

# $(call shift_files,DIR,NETLISTS) writes the simulator's file list
shift_files = printf '%s\n' +incdir+$(1) $(CHECKS)/cells.v checks/scan_cells.v $(SHIFT_MODELS) $(2) \
    checks/scan_shift_tb.sv > $(1)/files.f
