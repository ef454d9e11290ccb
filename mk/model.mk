# PROTOCOL MODELS
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= $(THREADS)
MODEL_TIME_LIMIT ?= 300
MODEL_RUMUR := rumur --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CC := cc -O2 -mcx16

# The threshold run binds the buffers: three tags, three entries each.
MODEL_THRESHOLD_EDIT := -e 's/^  TAG_COUNT: 2;/  TAG_COUNT: 3;/' \
	-e 's/^  COUNT_MAX: 3;/  COUNT_MAX: 2;/' \
	-e 's/^  BUFFER_SIZE: 12;/  BUFFER_SIZE: 3;/' \
	-e 's/^  COMPLETION_SIZE: 10;/  COMPLETION_SIZE: 3;/'

# The one-set run puts all three lines in one set, so a full set holds an
# atomic whose line is not in flight.
MODEL_ONE_SET_EDIT := -e 's/^  SET_COUNT: 2;/  SET_COUNT: 1;/'

MODEL_RUNS := amu_messages amu_pipeline amu_pipeline_threshold amu_hazard amu_hazard_one_set

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS)))

$(MODEL_DIR)/amu_messages.m: model/amu_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/amu_pipeline.m: model/amu_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/amu_pipeline_threshold.m: model/amu_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed $(MODEL_THRESHOLD_EDIT) $< > $@
	@test $$(grep -c -E '^  (TAG_COUNT: 3|COUNT_MAX: 2|BUFFER_SIZE: 3|COMPLETION_SIZE: 3);' $@) -eq 4 \
		|| { echo "model: threshold constants not found in $<"; exit 1; }

$(MODEL_DIR)/amu_hazard.m: model/amu_hazard.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/amu_hazard_one_set.m: model/amu_hazard.m
	@mkdir -p $(MODEL_DIR)
	sed $(MODEL_ONE_SET_EDIT) $< > $@
	@test $$(grep -c -E '^  SET_COUNT: 1;' $@) -eq 1 \
		|| { echo "model: one-set constant not found in $<"; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run passes only on a clean exit that reports no error.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.run
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 \
		|| { tail -40 $(MODEL_DIR)/$*.log; echo "model: $* failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model: $* reported an error"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@
