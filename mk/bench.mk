FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vamu_tb

BENCH_RTL = rtl/amu_pkg.sv $(filter-out rtl/amu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = tb/amu_bench_pkg.sv tb/amu_model_pkg.sv \
              tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram7_256x32.sv \
              tb/amu_tb.sv
BENCH_INCLUDES = tb/amu_tb_runs.svh tb/amu_tb_scenarios.svh

# one entry per run, as the sign-off configuration lists them
BENCH_RUNS = test=workload \
             test=burst \
             test=latency \
             test=forwarding \
             test=backpressure,seed=3 \
             test=core_reset,seed=5 \
             test=ring \
             test=ecc,seed=7 \
             test=hazard \
             test=malformed \
             test=resets,seed=11,verilator+rand+reset+2 \
             test=lanes

BENCH_PERIOD_NS = 1.176

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) mk/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps --top-module amu_tb -Itb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench-build bench bench-4state
bench-build: $(BENCH_BIN)

# Every run from the project root; the figures and the last line of each are printed
bench: $(BENCH_BIN)
	@failed=0; \
	start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  begin=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-28s %-11s %5.1f s\n' "$$run" "$${result:-NO RESULT}" $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  grep '^FIGURE' $$log | sed 's/^/    /' || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    failed=1; grep -m 5 'ERROR' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

bench-4state: sim-4state
