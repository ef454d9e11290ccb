# FLAT TIMING AND PORT REGISTER ARRIVAL
# Both time the partition alone, the top alone on the partition's views, and the whole hierarchy flat, in every
# mode at the slow and fast corners. Sessions whose inputs have not changed are reused.
FLAT_TIMING = python3 scripts/flat_timing/flat_timing.py --build $(BUILD) --threads $(THREADS) \
  --extractor "$(ROUTER) -exit -no_splash -threads $(THREADS)"
FLAT_FAULT_DIR = $(BUILD)/flat_timing/fault

.PHONY: flat-timing port-skew flat-timing-fault port-skew-fault
flat-timing:
	@$(FLAT_TIMING) timing

port-skew:
	@$(FLAT_TIMING) skew

# The top's core clock tightened from 1176 to 1100 ps in a copy of its SDC must give negative flat setup slack
flat-timing-fault:
	mkdir -p $(FLAT_FAULT_DIR)
	python3 tests/faults/clock_period.py constraints/amu_func.sdc $(FLAT_FAULT_DIR)/amu_func_tight.sdc clk_core 1100
	if $(FLAT_TIMING) timing --work $(FLAT_FAULT_DIR)/period --flat-only --modes func --corners slow \
	  --top-sdc $(FLAT_FAULT_DIR)/amu_func_tight.sdc | tee $(FLAT_FAULT_DIR)/period.log; then \
	  echo "flat-timing-fault: the check passed a core clock of 1100 ps"; \
	  exit 1; \
	fi
	grep -q "flat func slow setup WNS -" $(FLAT_FAULT_DIR)/period.log
	echo "flat-timing-fault: the check failed on negative flat setup slack, as it must"

# Wire resistance and capacitance of u_collect0, which lies within the limit, tripled: its registers arrive late against the
# top's and the other instances', so the flat port group must fail there
port-skew-fault:
	mkdir -p $(FLAT_FAULT_DIR)
	spef=$$($(FLAT_TIMING) skew --inputs-only | awk '/slow parasitics/ { print $$3; exit }'); \
	  python3 tests/faults/scale_spef.py $$spef $(FLAT_FAULT_DIR)/u_collect0_slow.spef 3
	if $(FLAT_TIMING) skew --work $(FLAT_FAULT_DIR)/spef --modes func --corners slow \
	  --instance-spef u_collect0=$(FLAT_FAULT_DIR)/u_collect0_slow.spef | tee $(FLAT_FAULT_DIR)/spef.log; then \
	  echo "port-skew-fault: the check passed a partition instance with tripled wire parasitics"; \
	  exit 1; \
	fi
	grep -q "flat func slow clk_core: .*(in [^)]*u_collect0" $(FLAT_FAULT_DIR)/spef.log
	echo "port-skew-fault: the check failed on the slowed instance's port registers, as it must"

# BUMP SOURCES
# The top's sign-off takes its supply sources from signoff/amu_bumps.toml, a copy of the list that the layout
# writes; the copy must equal the list of the current layout.
BUMP_LIST = $(BUILD)/amu/flow/results/asap7/amu/base/bump_sources.toml
BUMP_COPY ?= signoff/amu_bumps.toml

.PHONY: check-bumps check-bumps-fault
check-bumps:
	@test -s $(BUMP_LIST) || { echo "check-bumps: FAIL, no bump list at $(BUMP_LIST)"; exit 1; }
	@if grep -v -e '^#' -e '^\[power\]$$' $(BUMP_COPY) | diff -q - $(BUMP_LIST) > /dev/null; then \
	  echo "check-bumps: PASS, $(BUMP_COPY) equals the layout's bump list"; \
	else \
	  echo "check-bumps: FAIL, $(BUMP_COPY) differs from $(BUMP_LIST): copy it under its two header lines"; \
	  exit 1; \
	fi

# A copy with one source moved must fail
check-bumps-fault:
	mkdir -p $(BUILD)/faults
	sed '0,/\["M9", /s//["M9", 1/' signoff/amu_bumps.toml > $(BUILD)/faults/amu_bumps.toml
	if $(MAKE) --no-print-directory check-bumps BUMP_COPY=$(BUILD)/faults/amu_bumps.toml; then \
	  echo "check-bumps-fault: the check passed a moved source"; \
	  exit 1; \
	fi
	echo "check-bumps-fault: the check rejected the moved source, as it must"

# STATIC DROP AT THE TOP
# The layout's bump-fed solution of each supply net against the top's share of the limit, with each partition's
# current spread over its supply straps. It is a second view beside the sign-off command's drop check, whose
# solver draws each partition's current from the midpoint of each of its supply straps.
.PHONY: check-ir check-ir-fault
check-ir:
	python3 scripts/check_ir --log $(BUILD)/amu/flow/logs/asap7/amu/base/6_report.log

# The same solution against a limit of 1.0% must fail
check-ir-fault:
	if python3 scripts/check_ir --log $(BUILD)/amu/flow/logs/asap7/amu/base/6_report.log --limit 1.0; then \
	  echo "check-ir-fault: the check passed a drop over a 1.0% limit"; \
	  exit 1; \
	fi
	echo "check-ir-fault: the check failed on a drop over the limit, as it must"

# HOLD BUFFER CENSUS
# Where the top's hold buffers end, what each class of path would need without them, and the clock arrival at the
# top's registers, at the fast corner, from the top's whole sign-off run (an analysis, not a check)
.PHONY: hold-census
hold-census:
	python3 scripts/hold_census/hold_census.py --build $(BUILD) --corner FF --threads $(THREADS) \
	  $(if $(CENSUS_RUN),--netlist $(CENSUS_RUN)/layout/final.v --spef $(CENSUS_RUN)/parasitics/FF.spef)
