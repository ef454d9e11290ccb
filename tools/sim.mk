SIM_4STATE_DIR = $(BUILD)/bench/four_state

# Short four-state run from unknown flops: no control output may be unknown once reset has acted. The simulator
# may close its log with a count of repeated warnings, which is passed over when the last line is read.
.PHONY: sim-4state
sim-4state:
	mkdir -p $(SIM_4STATE_DIR)
	poppy sim --timescale 1ns/1ps -I tb --top amu_tb --seed 1 --threads $(THREADS) --cache $(SIM_4STATE_DIR)/cache \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) \
	  +test=xcheck +idle_x +period_ns=$(BENCH_PERIOD_NS) > $(SIM_4STATE_DIR)/run.log 2>&1 \
	  || { tail -20 $(SIM_4STATE_DIR)/run.log; exit 1; }
	@grep '^ERROR' $(SIM_4STATE_DIR)/run.log | head -5 || true
	@grep -v '^poppy: warning' $(SIM_4STATE_DIR)/run.log | tail -1
	@test "$$(grep -v '^poppy: warning' $(SIM_4STATE_DIR)/run.log | tail -1)" = "BENCH PASS"
