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
# Three lanes run side by side, each a sequence of steps: the two levels' quick sign-off checks, whose
# bench, coverage and mutant runs take most of the time, and the layout and early checks. The lanes
# share no build folder. Every step runs even after a failure, and the target fails if any step failed.
CI_LANE_1 := signoff-quick@amu
CI_LANE_2 := \
  place@amu_collect \
  equivalence@amu_collect \
  synth@amu \
  early@amu_collect \
  early@amu \
  check-floorplan@amu_collect \
  check-floorplan-fault@amu_collect \
  check-withdrawn@all \
  check-withdrawn-fault@all \
  signoff-quick@amu_collect
CI_STEPS := $(CI_LANE_1) $(CI_LANE_2)

.PHONY: test ci-lane
test:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_1)" THREADS=$(THREADS) > $(BUILD)/ci/lane1.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_2)" THREADS=$(THREADS) > $(BUILD)/ci/lane2.log 2>&1 & \
	wait; \
	cat $(BUILD)/ci/lane1.log $(BUILD)/ci/lane2.log; \
	passed=0; failed=0; \
	echo; \
	echo "=== SUMMARY"; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(BUILD)/ci/$${step%@*}-$${step#*@}.result 2>/dev/null || echo "FAIL  $$step  (no result)"); \
	  echo "$$result"; \
	  case "$$result" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0

# One lane's steps in order; each writes its log and a result line that the summary reads
ci-lane:
	@for step in $(CI_LANE); do \
	  target=$${step%@*}; \
	  level=$${step#*@}; \
	  log=$(BUILD)/ci/$$target-$$level.log; \
	  echo "=== $$target $$level"; \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target LEVEL=$$level THREADS=$(THREADS) > $$log 2>&1; then \
	    result="PASS  $$target $$level"; \
	  else \
	    result="FAIL  $$target $$level  (log $$log)"; \
	  fi; \
	  tail -n 30 $$log; \
	  echo "$$result  $$(( $$(date +%s) - begin )) s" | tee $(BUILD)/ci/$$target-$$level.result; \
	done
