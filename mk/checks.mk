# SCAN SHIFT
# The latest stitched layout of the level is simulated in its shift cone, with the partition's own netlist in
# each of its instances at the top.
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py $(LEVEL) --build $(BUILD) --threads $(THREADS) \
  --liberty "$(SLOW_CELL_LIBS)" --writer "$(ROUTER) -exit -no_splash -threads $(THREADS)"
SCAN_FAULT_DIR = $(BUILD)/scan_shift/fault_$(LEVEL)

.PHONY: scan-shift scan-shift-fault
scan-shift:
	@$(SCAN_SHIFT)

# One scan input in the middle of chain 1 is tied low in a copy of the netlist. The simulation must then
# fail on that chain, and the build and the other chains must still go through.
scan-shift-fault:
	$(SCAN_SHIFT) --work $(SCAN_FAULT_DIR) --netlist-only
	python3 tests/faults/scan_chain_break.py $(SCAN_FAULT_DIR)/netlist/$(LEVEL).v $(SCAN_FAULT_DIR)/broken.v 1
	if $(SCAN_SHIFT) --work $(SCAN_FAULT_DIR) --simulate $(SCAN_FAULT_DIR)/broken.v | tee $(SCAN_FAULT_DIR)/result.log; then \
	  echo "scan-shift-fault: the simulation passed a broken chain"; \
	  exit 1; \
	fi
	grep -q "^chain  1 .*FAIL$$" $(SCAN_FAULT_DIR)/result.log
	grep -q "^chain  0 .*PASS$$" $(SCAN_FAULT_DIR)/result.log
	echo "scan-shift-fault: the simulation failed on the broken chain, as it must"

# VT MIX
CHECK_VT = python3 scripts/check_vt $(LEVEL) --build $(BUILD) --writer "$(ROUTER) -exit -no_splash -threads $(THREADS)"
VT_FAULT_DIR = $(BUILD)/check_vt/fault_$(LEVEL)

.PHONY: check-vt check-vt-fault
check-vt:
	@$(CHECK_VT)

# A copy of the netlist with most RVT cells moved to SLVT must fail
check-vt-fault:
	$(CHECK_VT) --work $(VT_FAULT_DIR) --netlist-only
	python3 tests/faults/vt_slvt_netlist.py $(VT_FAULT_DIR)/$(LEVEL).v $(VT_FAULT_DIR)/slvt.v
	if $(CHECK_VT) --work $(VT_FAULT_DIR) --netlist $(VT_FAULT_DIR)/slvt.v; then \
	  echo "check-vt-fault: the check passed a netlist over the SLVT share"; \
	  exit 1; \
	fi
	echo "check-vt-fault: the check rejected the SLVT-heavy netlist, as it must"
