# Murphi protocol models, checked with rumur

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

# Each switch is set to 0 in a copy of its model, and that copy must fail.
MESSAGE_FAULTS := EPOCH_CHECK HOLDER_SEARCH ADMIT_SETTLE LINK_CLEAR FENCE_JUDGE_DELAY FENCE_WATCH
PIPELINE_FAULTS := FORWARD_OLDER FULL_WRITES_ZERO FULL_STAYS_ZERO HOLDER_SEARCH ADMIT_HOLDER TAKE_CLEARS_PENDING

MODEL_RUNS := wpe_messages wpe_pipeline wpe_pipeline_retire
MODEL_FAULT_RUNS := $(addprefix wpe_messages-,$(MESSAGE_FAULTS)) $(addprefix wpe_pipeline-,$(PIPELINE_FAULTS))

.PHONY: model model-faults
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS))) model-faults

model-faults: $(addprefix $(MODEL_DIR)/,$(addsuffix .caught,$(MODEL_FAULT_RUNS)))

$(MODEL_DIR)/%.m: model/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# A fault copy has its switch set to 0.
define MODEL_FAULT_COPY
$(MODEL_DIR)/$(1)-$(2).m: model/$(1).m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  $(2): 1;/  $(2): 0;/' $$< > $$@
	grep -q '^  $(2): 0;' $$@
endef
$(foreach f,$(MESSAGE_FAULTS),$(eval $(call MODEL_FAULT_COPY,wpe_messages,$(f))))
$(foreach f,$(PIPELINE_FAULTS),$(eval $(call MODEL_FAULT_COPY,wpe_pipeline,$(f))))

# Retire-only updates fit in five minutes only with two IDs.
$(MODEL_DIR)/wpe_pipeline_retire.m: model/wpe_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  IDS: 3;/  IDS: 2;/; s/^  RETIRE_ONLY_UPDATES: 0;/  RETIRE_ONLY_UPDATES: 1;/' $< > $@
	grep -q '^  IDS: 2;' $@
	grep -q '^  RETIRE_ONLY_UPDATES: 1;' $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.run

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.run
	rm -f $@
	( time timeout $(MODEL_TIMEOUT) $(abspath $<) ) > $(MODEL_DIR)/$*.log 2>&1 || { tail -60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A3 'State Space Explored' $(MODEL_DIR)/$*.log
	touch $@

# A planted fault must end in an error trace, never in a clean run or a time-out.
$(MODEL_DIR)/%.caught: $(MODEL_DIR)/%.run
	rm -f $@
	( time timeout $(MODEL_TIMEOUT) $(abspath $<) ) > $(MODEL_DIR)/$*.log 2>&1; test $$? -ne 0
	grep -q 'The following is the error trace' $(MODEL_DIR)/$*.log
	grep -A2 'error trace for' $(MODEL_DIR)/$*.log
	touch $@
