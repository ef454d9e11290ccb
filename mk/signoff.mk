# FULL SIGN-OFF
# Both levels are rebuilt to GDS (each step reruns only when its inputs changed), then the sign-off
# command runs whole on the partition and then on the top, one at a time, followed by the project's
# own checks. Every step runs even after a failure, and the target fails if any step failed.
# Jobs for each level's run. At four jobs the partition's run took at most 18.6 GB, and the top's
# reached 47.2 GB about 45 minutes in (whole runs S7 and S8), more than a 48 GB machine holds without
# swap, so the top runs two jobs at a time.
SIGNOFF_CORES_amu_collect ?= 4
SIGNOFF_CORES_amu ?= 2

SIGNOFF_STEPS := \
  gds@amu_collect \
  gds@amu \
  signoff-level@amu_collect \
  signoff-level@amu \
  check-floorplan@amu_collect \
  check-floorplan@amu \
  check-bumps@amu \
  check-ir@amu \
  check-withdrawn@all \
  check-vt@amu_collect \
  check-vt@amu \
  scan-shift@amu_collect \
  scan-shift@amu \
  bench-4state@amu \
  flat-timing@amu \
  port-skew@amu \
  handoff@amu

.PHONY: signoff-level
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES_$(LEVEL))

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff_log
	@passed=0; failed=0; summary=""; \
	for step in $(SIGNOFF_STEPS); do \
	  target=$${step%@*}; \
	  level=$${step#*@}; \
	  log=$(BUILD)/signoff_log/$$target-$$level.log; \
	  echo "=== $$target $$level"; \
	  if $(MAKE) --no-print-directory $$target LEVEL=$$level THREADS=$(THREADS) 2>&1 | tee $$log; then \
	    passed=$$((passed + 1)); summary="$$summary\nPASS  $$target $$level"; \
	  else \
	    failed=$$((failed + 1)); summary="$$summary\nFAIL  $$target $$level  (log $$log)"; \
	  fi; \
	done; \
	echo; \
	echo "=== SIGN-OFF SUMMARY"; \
	echo -e "$$summary" | tail -n +2; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# GDS, netlist, parasitics and constraints of both levels, the abstract and timing views of both levels
# (the partition's for the top, the top's for chip integration), and the pin order of both.
HANDOFF = $(BUILD)/handoff
ROUTED = $(BUILD)/$(1)/flow/results/asap7/$(1)/base

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory top-views LEVEL=amu THREADS=$(THREADS)
	rm -rf $(HANDOFF)
	for level in amu_collect amu; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(call ROUTED,$$level)/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(call ROUTED,$$level)/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(call ROUTED,$$level)/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/func_scan_off.sdc $(HANDOFF)/$$level/; \
	done
	cp $(BUILD)/amu_collect/views/amu_collect.lef $(BUILD)/amu_collect/views/amu_collect_*.lib $(HANDOFF)/amu_collect/
	cp $(BUILD)/amu/views/amu.lef $(BUILD)/amu/views/amu_*.lib $(HANDOFF)/amu/
	python3 scripts/pin_order.py $(call ROUTED,amu)/6_final.def $(HANDOFF)/amu/amu_pin_order.txt
	python3 scripts/pin_order.py $(call ROUTED,amu_collect)/6_final.def $(HANDOFF)/amu_collect/amu_collect_pin_order.txt
	ls -l $(HANDOFF)/*
