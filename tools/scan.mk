# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the final layouts
# ----------------------------------------------------------------------------

.PHONY: scan-shift-slice scan-shift-top scan-shift-faults

# $(call scan_shift,DIR,LOG) runs the shift in the simulator, which exits 1
# on the testbench's $error; the verdict line is required as well.
scan_shift = start=$$(date +%s); \
    poppy sim -f $(1)/files.f -f $(1)/chains.f --top scan_shift_tb > $(2) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) scan_shift|^SCAN SHIFT|^chain [0-9]+: cycle' $(2); \
    echo "scan shift: $$(( $$(date +%s) - start )) s in the simulator, log $(2)"; \
    [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(2)

# $(call shift_netlist,DIR) shows what the netlist holds
shift_netlist = grep '^netlist of ' $(1)/netlist.log

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The subsystem runs with each slice as the slice's own final netlist.
scan-shift-slice: $(CHECKS)/corr_slice/netlist.v $(CHECKS)/cells.v
	@$(call shift_netlist,$(CHECKS)/corr_slice)
	@$(call shift_files,$(CHECKS)/corr_slice,$(CHECKS)/corr_slice/netlist.v)
	@$(call scan_shift,$(CHECKS)/corr_slice,$(CHECKS)/corr_slice/shift.log)

scan-shift-top: $(CHECKS)/corr_top/netlist.v $(CHECKS)/corr_slice/netlist.v $(CHECKS)/cells.v
	@$(call shift_netlist,$(CHECKS)/corr_top)
	@$(call shift_files,$(CHECKS)/corr_top,$(CHECKS)/corr_slice/netlist.v $(CHECKS)/corr_top/netlist.v)
	@$(call scan_shift,$(CHECKS)/corr_top,$(CHECKS)/corr_top/shift.log)

# ----------------------------------------------------------------------------
# Damaged slices
# ----------------------------------------------------------------------------
# A case is caught when the simulator fails and the testbench names its
# chain. The intact slice must pass first, so that a standing failure
# cannot count as a catch.
scan-shift-faults: scan-shift-slice $(foreach fault,$(SHIFT_FAULTS),$(CHECKS)/shift_faults/$(word 1,$(subst :, ,$(fault)))/netlist.v) $(CHECKS)/cells.v
	@status=0; \
	for fault in $(SHIFT_FAULTS); do \
	    case=$${fault%%:*}; chain=$${fault#*:}; dir=$(CHECKS)/shift_faults/$$case; \
	    $(call shift_files,$$dir,$$dir/netlist.v); \
	    poppy sim -f $$dir/files.f -f $$dir/chains.f --top scan_shift_tb > $$dir/shift.log 2>&1; \
	    result=$$?; \
	    caught=$$(grep -m1 "^FAIL scan_shift: chain $$chain," $$dir/shift.log); \
	    if [ $$result -ne 0 ] && [ -n "$$caught" ]; then \
	        echo "caught $$case: $$caught"; \
	    else \
	        echo "MISSED $$case: chain $$chain did not fail (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status
