# FULL SIGN-OFF
# Both levels are rebuilt to GDS (each step reruns only when its inputs changed), then the sign-off
# command runs whole on the partition and then on the top, one at a time, followed by the project's
# own checks. Every step runs even after a failure, and the target fails if any step failed.
# Jobs for each level's run. At four jobs the partition's run took at most 16.2 GB (S11), and the
# top's reached 45.1 GB (S12, 2 h 10 min). At two jobs the top's reached 47.4 GB 16 minutes in, 9.6 GB
# of it in swap, and at one job 40.0 GB in its first 58 minutes with two of its checks done: fewer jobs
# do not bring it far below the machine's memory and make the run several times longer, so both levels
# run at four jobs. The top's run needs about 46 GB.
SIGNOFF_CORES_amu_collect ?= 4
SIGNOFF_CORES_amu ?= 4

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

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-level
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES_$(LEVEL)) $(SIGNOFF_FLAGS)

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
# Both levels from the routed layout, their views and the sign-off run: GDS, abstract, timing views at every
# sign-off corner, netlists without and with supply pins, parasitics at each extraction corner, stand-alone
# constraints for each mode and the pin order. Every file is recorded with its source for the manifest.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.txt
HANDOFF_LEVELS = amu_collect amu
ROUTED = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
LEVEL_VIEWS = $(BUILD)/$(1)/views
SIGNOFF_RUN = $(BUILD)/signoff/$(1)

# Place one file in the hand-off, then record where it came from
handoff_copy = cp $(1) $(HANDOFF)/$(2); printf '%s\t%s\n' "$(2)" "$(1)" >> $(HANDOFF_SOURCES)
handoff_note = printf '%s\t%s\n' "$(1)" "$(2)" >> $(HANDOFF_SOURCES)

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory top-views LEVEL=amu THREADS=$(THREADS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

# Layout, abstract and timing views
	for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_copy,$(call ROUTED,$$level)/6_final.gds,$$level/$$level.gds); \
	  $(call handoff_copy,$(call LEVEL_VIEWS,$$level)/$$level.lef,$$level/$$level.lef); \
	  for corner in slow typical fast; do \
	    $(call handoff_copy,$(call LEVEL_VIEWS,$$level)/$${level}_$$corner.lib,$$level/$${level}_$$corner.lib); \
	  done; \
	done

# Parasitics
# The sign-off run extracts each corner itself. A level without such a run, or with a run older than its
# layout, hands off the layout's own extraction at every corner, and the manifest says so.
	for level in $(HANDOFF_LEVELS); do \
	  parasitics=$(call SIGNOFF_RUN,$$level)/parasitics; \
	  for corner in slow:SS typical:TT fast:FF; do \
	    spef=$$parasitics/$${corner#*:}.spef; \
	    if [ ! -d $$parasitics ] || [ $$parasitics -ot $(call ROUTED,$$level)/6_final.def ]; then \
	      spef=$(call ROUTED,$$level)/6_final.spef; \
	    fi; \
	    $(call handoff_copy,$$spef,$$level/$${level}_$${corner%:*}.spef); \
	  done; \
	done

# Netlists without and with supply pins
	for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_copy,$(call ROUTED,$$level)/6_final.v,$$level/$$level.v); \
	  HANDOFF_DB=$(call ROUTED,$$level)/6_final.odb HANDOFF_OUT=$(HANDOFF)/$$level/$${level}_pg.v \
	    $(ROUTER) -exit -no_splash -threads $(THREADS) scripts/handoff/write_netlist.tcl \
	    > $(HANDOFF_WORK)/$${level}_pg.log 2>&1; \
	  $(call handoff_note,$$level/$${level}_pg.v,written by scripts/handoff/write_netlist.tcl from $(call ROUTED,$$level)/6_final.odb); \
	done

# Stand-alone constraints
# Each mode is resolved on the routed level at the slow corner and written without the sign-off's own
# procedures. A written file that still sources one fails the target.
	for level in $(HANDOFF_LEVELS); do \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; \
	  if [ $$level = amu ]; then libs="$$libs $(VIEW_DIR)/amu_collect_slow.lib"; fi; \
	  for mode in func shift; do \
	    sdc=constraints/$${level}_$$mode.sdc; \
	    if [ $$mode = func ]; then sdc="$$sdc constraints/func_scan_off.sdc"; fi; \
	    HANDOFF_LIBS="$$libs" HANDOFF_DB=$(call ROUTED,$$level)/6_final.odb \
	      HANDOFF_SPEF=$(HANDOFF)/$$level/$${level}_slow.spef HANDOFF_SDC="$$sdc" \
	      HANDOFF_OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc \
	      $(ROUTER) -exit -no_splash -threads $(THREADS) scripts/handoff/write_sdc.tcl \
	      > $(HANDOFF_WORK)/$${level}_$$mode.sdc.log 2>&1; \
	    if grep -n '^[[:space:]]*source[[:space:]]' $(HANDOFF)/$$level/$${level}_$$mode.sdc; then \
	      echo "handoff: $$level $$mode constraints still source a file"; exit 1; \
	    fi; \
	    $(call handoff_note,$$level/$${level}_$$mode.sdc,written by scripts/handoff/write_sdc.tcl from $$sdc on $(call ROUTED,$$level)/6_final.odb); \
	  done; \
	done

# Pin order and manifest
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/pin_order.py $(call ROUTED,$$level)/6_final.def $(HANDOFF)/$$level/$${level}_pin_order.txt; \
	  $(call handoff_note,$$level/$${level}_pin_order.txt,written by scripts/pin_order.py from $(call ROUTED,$$level)/6_final.def); \
	done
	python3 scripts/handoff/manifest.py $(HANDOFF) $(HANDOFF_SOURCES) --build $(BUILD)
	cat $(HANDOFF)/MANIFEST.txt
