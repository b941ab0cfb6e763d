# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of the slice and the subsystem
# ----------------------------------------------------------------------------

NUM_THREADS ?= 4
BUILD       := build
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
OPENROAD    ?= openroad
PYTHON_EXE  ?= python3
export FLOW_HOME PDK_ROOT

include tools/tools.mk

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SLICE     := $(BUILD)/corr_slice
TOP       := $(BUILD)/corr_top

.PHONY: all synth floorplan place groute images FORCE
all: place groute slice-gds slice-views images

# ----------------------------------------------------------------------------
# Stages redone by content
# ----------------------------------------------------------------------------
# A stage's .inputs file holds the hashes of all that it reads. It is
# rewritten only when they change, so a stage reruns on new content and
# never on a new date alone.
# $(call stage_inputs,LEVEL,STAGE,FILES)
define stage_inputs
$(BUILD)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@{ echo "$(TOOL_VERSIONS) threads=$(NUM_THREADS)"; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

COMMON_INPUTS = flow/load.tcl flow/settings/kit.tcl flow/settings/$(1).tcl constraints/$(1).func.sdc

# ----------------------------------------------------------------------------
# A level's flow
# ----------------------------------------------------------------------------
# The stage whose database is handed off: the fill stage, the ECO stage once
# an ECO is taken, or the shift-mode hold stage after it. The slice takes its
# ECO stage, and the subsystem, whose three clock domains meet in shift mode,
# its hold stage.
FINAL_STAGE ?= 8_final
FINAL_STAGE_corr_slice ?= 9_eco
FINAL_STAGE_corr_top   ?= 10_hold

# $(call level_flow,LEVEL,BLOCK_VIEWS)
define level_flow
$(call stage_inputs,$(1),1_synth,$(RTL_FILES) tools/synth.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	$$(call synthesize,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,$(BUILD)/$(1)/logs/1_synth.log)

$(call stage_inputs,$(1),2_floorplan,$(BUILD)/$(1)/1_synth.v flow/2_floorplan.tcl flow/floorplan/$(1).tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/2_floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

$(call stage_inputs,$(1),2_scan,$(BUILD)/$(1)/2_floorplan.odb flow/2_scan.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/2_scan.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/2_scan.tcl,$(BUILD)/$(1)/logs/2_scan.log)

$(call stage_inputs,$(1),3_pdn,$(BUILD)/$(1)/2_scan.odb flow/3_pdn.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/3_pdn.tcl,$(BUILD)/$(1)/logs/3_pdn.log)

$(call stage_inputs,$(1),4_place,$(BUILD)/$(1)/3_pdn.odb flow/4_place.tcl flow/scan_stitch.tcl flow/scan_tree.tcl flow/memory_cells.tcl flow/reports.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/4_place.tcl,$(BUILD)/$(1)/logs/4_place.log)

$(call stage_inputs,$(1),5_groute,$(BUILD)/$(1)/4_place.odb flow/5_groute.tcl flow/slice_diodes.tcl flow/scan_tree.tcl flow/memory_cells.tcl flow/reports.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/5_groute.odb: $(BUILD)/$(1)/5_groute.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/5_groute.tcl,$(BUILD)/$(1)/logs/5_groute.log)

$(call stage_inputs,$(1),6_cts,$(BUILD)/$(1)/5_groute.odb flow/6_cts.tcl flow/block_clocks.tcl flow/slice_diodes.tcl flow/repair_chains.tcl flow/scan_tree.tcl flow/memory_cells.tcl flow/reports.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/6_cts.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/6_cts.tcl,$(BUILD)/$(1)/logs/6_cts.log)

$(call stage_inputs,$(1),7_route,$(BUILD)/$(1)/6_cts.odb flow/7_route.tcl flow/slice_diodes.tcl flow/repair_chains.tcl flow/scan_tree.tcl flow/memory_cells.tcl flow/reports.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/7_route.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/7_route.tcl,$(BUILD)/$(1)/logs/7_route.log)

$(call stage_inputs,$(1),8_final,$(BUILD)/$(1)/7_route.odb flow/8_final.tcl flow/reports.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/8_final.odb: $(BUILD)/$(1)/8_final.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/8_final.tcl,$(BUILD)/$(1)/logs/8_final.log)

$(call stage_inputs,$(1),9_eco,$(BUILD)/$(1)/8_final.odb flow/9_eco.tcl flow/block_clocks.tcl flow/slice_diodes.tcl flow/scan_tree.tcl flow/memory_cells.tcl flow/reports.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/9_eco.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/9_eco.tcl,$(BUILD)/$(1)/logs/9_eco.log)

$(call stage_inputs,$(1),10_hold,$(BUILD)/$(1)/9_eco.odb flow/10_hold.tcl flow/slice_diodes.tcl flow/scan_tree.tcl constraints/$(1).shift.sdc $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/10_hold.odb: $(BUILD)/$(1)/10_hold.inputs
	$$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).shift.sdc,flow/10_hold.tcl,$(BUILD)/$(1)/logs/10_hold.log)

# The hold stage reports shift mode alone. Its database is timed in
# functional mode on the parasitics that it extracted, each corner in a
# session of its own, and the summary takes the worse corner.
$(BUILD)/$(1)/10_hold_slow.spef $(BUILD)/$(1)/10_hold_fast.spef: $(BUILD)/$(1)/10_hold.odb ;
$(call stage_inputs,$(1),10_hold_timing,$(BUILD)/$(1)/10_hold.odb $(BUILD)/$(1)/10_hold_slow.spef $(BUILD)/$(1)/10_hold_fast.spef flow/stage_timing.tcl $(call COMMON_INPUTS,$(1)) $(2))
$(BUILD)/$(1)/reports/10_hold.func_summary.rpt: $(BUILD)/$(1)/10_hold_timing.inputs
	rm -f $(BUILD)/$(1)/reports/10_hold.func_*.rpt
	for corner in slow fast; do \
	    TIMING_STAGE=10_hold TIMING_CORNER=$$$$corner $$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/stage_timing.tcl,$(BUILD)/$(1)/logs/10_hold_timing_$$$$corner.log) || exit 1; \
	done
	TIMING_STAGE=10_hold TIMING_CORNERS="slow fast" RESULTS=$(BUILD)/$(1) tclsh flow/stage_timing.tcl > $(BUILD)/$(1)/logs/10_hold_timing.log 2>&1 \
	    || { cat $(BUILD)/$(1)/logs/10_hold_timing.log; false; }

# The final DEF and parasitics are the last stage's, and the GDS merges it
# with the cells' and memories' own GDS.
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb flow/net_names.tcl flow/def_wires.py
	FINAL_STAGE=$(FINAL_STAGE_$(1)) $$(call layout_stage,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,flow/net_names.tcl,$(BUILD)/$(1)/logs/net_names.log)
	$(PYTHON_EXE) flow/def_wires.py $$@ >> $(BUILD)/$(1)/logs/net_names.log

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds_merge.py flow/gds_list.tcl flow/settings/kit.tcl
	$(PYTHON_EXE) flow/gds_merge.py "$$(shell DESIGN=$(1) tclsh flow/lef_list.tcl)" \
	    "$$(shell DESIGN=$(1) tclsh flow/gds_list.tcl)" $(BUILD)/$(1)/final.def $$@ \
	    > $(BUILD)/$(1)/logs/gds_merge.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds_merge.log; false; }

# Pictures of the placed and routed stages
$(BUILD)/$(1)/images/%.png: $(BUILD)/$(1)/%.odb flow/image.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen DESIGN=$(1) RESULTS=$(BUILD)/$(1) IMAGE_DEF=$(BUILD)/$(1)/$$*.def IMAGE_PNG=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/logs/image_$$*.log 2>&1
endef

$(eval $(call level_flow,corr_slice,))
$(eval $(call level_flow,corr_top,$(SLICE)/views/corr_slice.lef $(SLICE)/views/corr_slice_slow.lib $(SLICE)/views/corr_slice_fast.lib $(SLICE)/views/corr_slice_clock_slow.txt))

# ----------------------------------------------------------------------------
# Slice views for the subsystem
# ----------------------------------------------------------------------------
# The abstract, the stub and the timing views come from the routed and
# filled slice, each in a session of its own.
VIEW_STAGE  ?= $(FINAL_STAGE_corr_slice)
SLICE_VIEWS := $(SLICE)/views/corr_slice.lef $(SLICE)/views/corr_slice.v \
               $(foreach corner,slow typ fast,$(SLICE)/views/corr_slice_$(corner).lib) \
               $(foreach corner,slow fast,$(SLICE)/views/corr_slice_clock_$(corner).txt)
$(eval $(call stage_inputs,corr_slice,views,$(SLICE)/$(VIEW_STAGE).odb flow/abstract.tcl flow/timing_view.tcl flow/clock_latency.tcl $(call COMMON_INPUTS,corr_slice)))
$(SLICE_VIEWS) &: $(SLICE)/views.inputs
	VIEW_STAGE=$(VIEW_STAGE) $(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,flow/abstract.tcl,$(SLICE)/logs/abstract.log)
	for corner in slow typ fast; do \
	    VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner $(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,flow/timing_view.tcl,$(SLICE)/logs/timing_view_$$corner.log) || exit 1; \
	done
	for corner in slow fast; do \
	    VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner $(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,flow/clock_latency.tcl,$(SLICE)/logs/clock_latency_$$corner.log) || exit 1; \
	done

# Pictures of the final stages that runs/images holds, reduced to 256
# colours by ImageMagick, and the subsystem at 600 pixels for the README
.PHONY: pictures
pictures: $(SLICE)/images/$(FINAL_STAGE_corr_slice).png $(TOP)/images/$(FINAL_STAGE_corr_top).png
	convert $(SLICE)/images/$(FINAL_STAGE_corr_slice).png -colors 256 runs/images/corr_slice_$(FINAL_STAGE_corr_slice).png
	convert $(TOP)/images/$(FINAL_STAGE_corr_top).png -resize 1200x -colors 256 runs/images/corr_top_$(FINAL_STAGE_corr_top).png
	convert $(TOP)/images/$(FINAL_STAGE_corr_top).png -resize 600x -colors 256 runs/images/readme_top.png

# Congestion map of the slice's global route, whole and over the memory basin
$(SLICE)/images/5_groute_congestion.png: $(SLICE)/5_groute.odb flow/congestion_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/congestion_image.py "$(shell DESIGN=corr_slice tclsh flow/lef_list.tcl)" \
	    $(SLICE)/5_groute.def $(SLICE)/reports/5_groute.congestion.rpt $@

$(SLICE)/images/5_groute_basin.png: $(SLICE)/5_groute.odb flow/congestion_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/congestion_image.py "$(shell DESIGN=corr_slice tclsh flow/lef_list.tcl)" \
	    $(SLICE)/5_groute.def $(SLICE)/reports/5_groute.congestion.rpt $@ "0 0 1530 620"

# Global-route overflow by region of the slice, at placement and at the
# route stage
.PHONY: slice-congestion
slice-congestion: $(SLICE)/5_groute.odb $(SLICE)/7_route.odb flow/congestion_regions.py
	@for stage in 5_groute 7_route; do \
	    echo "$$stage"; \
	    $(PYTHON_EXE) flow/congestion_regions.py "$(shell DESIGN=corr_slice tclsh flow/lef_list.tcl)" \
	        $(SLICE)/$$stage.def $(SLICE)/reports/$$stage.congestion.rpt || exit 1; \
	done

# Nets that leave the memory channels, by the registers at their ends
$(SLICE)/reports/5_groute.channel_nets.rpt: $(SLICE)/5_groute.odb flow/channel_nets.tcl
	CHANNEL_STAGE=5_groute $(call layout_stage,corr_slice,$(SLICE),constraints/corr_slice.func.sdc,flow/channel_nets.tcl,$(SLICE)/logs/channel_nets.log)

# Area of both levels by unit, region and spine cut, as a run record
AREA_RECORD ?= $(BUILD)/reports/area.rst
.PHONY: area-report
area-report: $(SLICE)/4_place.def $(SLICE)/final.def $(TOP)/4_place.def $(TOP)/final.def flow/area_report.py
	@mkdir -p $(dir $(AREA_RECORD))
	$(PYTHON_EXE) flow/area_report.py "$(shell DESIGN=corr_top tclsh flow/lef_list.tcl)" $(BUILD) $(AREA_RECORD)

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------
STAGES := synth floorplan scan pdn place groute cts route final eco hold gds
STAGE_FILE_synth     := 1_synth.v
STAGE_FILE_floorplan := 2_floorplan.odb
STAGE_FILE_scan      := 2_scan.odb
STAGE_FILE_pdn       := 3_pdn.odb
STAGE_FILE_place     := 4_place.odb
STAGE_FILE_groute    := 5_groute.odb
STAGE_FILE_cts       := 6_cts.odb
STAGE_FILE_route     := 7_route.odb
STAGE_FILE_final     := 8_final.odb
STAGE_FILE_eco       := 9_eco.odb
STAGE_FILE_hold      := 10_hold.odb
STAGE_FILE_gds       := final.gds

$(foreach stage,$(STAGES),$(eval .PHONY: slice-$(stage) top-$(stage)))
$(foreach stage,$(STAGES),$(eval slice-$(stage): $(SLICE)/$(STAGE_FILE_$(stage))))
$(foreach stage,$(STAGES),$(eval top-$(stage): $(TOP)/$(STAGE_FILE_$(stage))))

.PHONY: slice-views slice-images top-images slice-channels
slice-views: $(SLICE_VIEWS)
slice-images: $(SLICE)/images/$(FINAL_STAGE_corr_slice).png
top-images: $(TOP)/images/4_place.png
slice-channels: $(SLICE)/reports/5_groute.channel_nets.rpt

synth:     slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place:     slice-place top-place
groute:    slice-groute top-groute
images:    slice-images top-images

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(TOP)

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
MODEL_CASES := lane_vectors.memh lane_vectors.count scenario_setup.memh \
               scenario_samples.memh scenario_packets.memh scenario.count

.PHONY: model
model:
	python3 model/selftest.py
	python3 model/gen_cases.py --out $(BUILD)/model/cases
	for f in $(MODEL_CASES); do cmp tests/cases/$$f $(BUILD)/model/cases/$$f || exit 1; done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each partial run gets a folder of its own, because a run empties it first.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff-fast signoff-mutants signoff-early
signoff-fast:
	$(SIGNOFF) run signoff/corr_slice.toml --only lock,design,bench --out $(BUILD)/signoff/slice_fast -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/corr_top.toml --only lock,design,bench --out $(BUILD)/signoff/top_fast -j $(SIGNOFF_JOBS)

signoff-mutants:
	$(SIGNOFF) run signoff/corr_slice.toml --only mutants,coverage --out $(BUILD)/signoff/slice_mutants -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/corr_top.toml --only mutants,coverage --out $(BUILD)/signoff/top_mutants -j $(SIGNOFF_JOBS)

signoff-early: $(SLICE)/4_place.def $(TOP)/4_place.def
	$(SIGNOFF) run signoff/corr_slice.toml --early $(SLICE)/4_place.def --out $(BUILD)/signoff/corr_slice.early -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/corr_top.toml --early $(TOP)/4_place.def --out $(BUILD)/signoff/corr_top.early -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on each, then the project's own
# checks. Every step runs even when one before it fails, and the target
# fails if any did.
# The whole runs record their figures in runs/signoff.csv, and the hand-off
# views are written from the signed-off layouts before the own checks, whose
# flat timing reads them.
OWN_CHECKS := check-floorplan-slice check-floorplan-top check-flow-slice check-flow-top \
              scan-shift-slice scan-shift-top check-clock-tree check-flat-timing \
              check-port-budgets check-ir-total check-xcheck check-xcheck-faults check-antenna-strict \
              check-own-faults check-floorplan-faults check-flow-faults check-flow-top-faults \
              check-port-budget-faults check-antenna-faults handoff-faults \
              handoff-model-faults scan-shift-faults sim-bad-cases
SIGNOFF_RECORD ?= --record

.PHONY: signoff
signoff: slice-gds slice-views top-gds
	@status=0; \
	for level in corr_slice corr_top; do \
	    $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_RUNS)/$$level -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || { echo "signoff: handoff failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: model signoff-fast signoff-mutants slice-gds top-gds signoff-early \
    eq-slice eq-top eq-faults check-floorplan-slice check-floorplan-top \
    check-flow-slice check-flow-top check-flow-top-faults check-xcheck check-xcheck-faults unit-mutants \
    check-floorplan-faults check-flow-faults unit-directed

include checks/checks.mk
include checks/timing.mk
include checks/budgets.mk
include checks/antenna.mk
include checks/mutant_proofs.mk
include checks/unit_proofs.mk
include tools/scan.mk
include tools/sim.mk
include tools/unit.mk
include tools/eq.mk
include tools/eq_mutants.mk
include tools/eq_units.mk
include flow/handoff.mk
