# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the stitched levels
# ----------------------------------------------------------------------------

.PHONY: scan-shift-slice scan-shift-top scan-shift-faults

# $(call scan_shift,DIR,LOG) runs the shift in the simulator, which exits 1
# on the testbench's $error; the verdict line is required as well.
scan_shift = poppy sim -f $(1)/files.f -f $(1)/chains.f --top scan_shift_tb > $(2) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) scan_shift|^SCAN SHIFT|^chain [0-9]+: cycle' $(2); \
    [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(2)

scan-shift-slice: $(CHECKS)/corr_slice/netlist.v $(CHECKS)/cells.v
	@$(call shift_files,$(CHECKS)/corr_slice,$(CHECKS)/corr_slice/netlist.v)
	@$(call scan_shift,$(CHECKS)/corr_slice,$(CHECKS)/corr_slice/shift.log)

scan-shift-top: $(CHECKS)/cells.v
	@if [ ! -f $(TOP)/4_place.def ]; then echo "FAIL scan_shift: corr_top not built ($(TOP)/4_place.def)"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECKS)/corr_top/netlist.v $(CHECKS)/corr_slice/netlist.v
	@$(call shift_files,$(CHECKS)/corr_top,$(CHECKS)/corr_slice/netlist.v $(CHECKS)/corr_top/netlist.v)
	@$(call scan_shift,$(CHECKS)/corr_top,$(CHECKS)/corr_top/shift.log)

scan-shift-faults: $(foreach fault,$(SHIFT_FAULTS),$(CHECKS)/shift_faults/$(fault)/netlist.v) $(CHECKS)/cells.v
	@status=0; \
	for fault in $(SHIFT_FAULTS); do \
	    dir=$(CHECKS)/shift_faults/$$fault; \
	    $(call shift_files,$$dir,$$dir/netlist.v); \
	    poppy sim -f $$dir/files.f -f $$dir/chains.f --top scan_shift_tb > $$dir/shift.log 2>&1; \
	    result=$$?; \
	    if [ $$result -ne 0 ] && grep -q '^FAIL scan_shift: ' $$dir/shift.log; then \
	        echo "caught $$fault: $$(grep -m1 '^FAIL scan_shift: ' $$dir/shift.log)"; \
	    else \
	        echo "MISSED $$fault: shift passed (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status
