# SIGN-OFF SHORTCUTS
LEVEL ?= amu_collect
PLACED_DEF = $(BUILD)/$(LEVEL)/flow/results/asap7/$(LEVEL)/base/3_6_place_repair_timing.def
EARLY_INPUT_amu_collect = $(PLACED_DEF)
EARLY_INPUT_amu := $(BUILD)/amu/synth/amu.v
# The top's early run takes the partition as its RTL ports, since CI lays out no partition views
EARLY_OPTIONS_amu := -D partition=rtl

.PHONY: early
early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT_$(LEVEL)) $(EARLY_OPTIONS_$(LEVEL))

# Mutants join a level's quick checks once its bench passes, and line and branch coverage with them
QUICK_CHECKS_amu := lock,design,bench,mutants,coverage
QUICK_CHECKS_amu_collect := lock,design,bench,mutants,coverage

.PHONY: signoff-quick
signoff-quick:
	signoff run signoff/$(LEVEL).toml --only $(QUICK_CHECKS_$(LEVEL))

# OWN CHECKS
.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan $(LEVEL) --def $(PLACED_DEF)

.PHONY: check-withdrawn
check-withdrawn:
	python3 scripts/check_withdrawn

# The check must reject a placed design whose macros are turned away from their logic and whose pins
# are all on the south edge.
.PHONY: check-floorplan-fault
check-floorplan-fault:
	mkdir -p $(BUILD)/faults
	python3 tests/faults/floorplan_bad_def.py $(PLACED_DEF) $(BUILD)/faults/$(LEVEL)_placed.def
	if python3 scripts/check_floorplan $(LEVEL) --def $(BUILD)/faults/$(LEVEL)_placed.def; then \
	  echo "check-floorplan-fault: the check passed a damaged floorplan"; \
	  exit 1; \
	fi
	echo "check-floorplan-fault: the check rejected the damaged floorplan, as it must"

# The check must reject a netlist that instances macros outside the allow list. The netlist is made from
# the installed platform's macro list and goes through a pipe, so no file holds the withdrawn name.
.PHONY: check-withdrawn-fault
check-withdrawn-fault:
	if python3 tests/faults/withdrawn_netlist.py | python3 scripts/check_withdrawn -; then \
	  echo "check-withdrawn-fault: the check passed a netlist with withdrawn macros"; \
	  exit 1; \
	fi
	echo "check-withdrawn-fault: the check rejected the planted netlist, as it must"

# CI
CI_STEPS := \
  signoff-quick@amu \
  signoff-quick@amu_collect \
  place@amu_collect \
  equivalence@amu_collect \
  synth@amu \
  early@amu_collect \
  early@amu \
  check-floorplan@amu_collect \
  check-floorplan-fault@amu_collect \
  check-withdrawn@all \
  check-withdrawn-fault@all

.PHONY: test
test:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; summary=""; \
	for step in $(CI_STEPS); do \
	  target=$${step%@*}; \
	  level=$${step#*@}; \
	  log=$(BUILD)/ci/$$target-$$level.log; \
	  echo "=== $$target $$level"; \
	  if $(MAKE) --no-print-directory $$target LEVEL=$$level THREADS=$(THREADS) 2>&1 | tee $$log; then \
	    passed=$$((passed + 1)); summary="$$summary\nPASS  $$target $$level"; \
	  else \
	    failed=$$((failed + 1)); summary="$$summary\nFAIL  $$target $$level  (log $$log)"; \
	  fi; \
	done; \
	echo; \
	echo "=== SUMMARY"; \
	echo -e "$$summary" | tail -n +2; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
