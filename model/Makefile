BUILD_DIR ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS = -std=c11 -O2 -mcx16

MODELS = messages slice_pipeline

all: $(MODELS)

deep: messages_deep slice_pipeline_deep

# verifier programs

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "rumur is missing: apt-get install -y rumur"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# model sources, and the larger sizes of the deep target

$(BUILD_DIR)/messages.m $(BUILD_DIR)/slice_pipeline.m: $(BUILD_DIR)/%.m: %.m | $(BUILD_DIR)
	cp $< $@

$(BUILD_DIR)/messages_deep.m: messages.m | $(BUILD_DIR)
	sed 's/^  INTAKE_DEPTH: 2;/  INTAKE_DEPTH: 3;/; s/^  ORDER_DEPTH: 4;/  ORDER_DEPTH: 5;/' $< > $@

# liveness is dropped at five slots because its proof does not finish within fifteen minutes
$(BUILD_DIR)/slice_pipeline_deep.m: slice_pipeline.m | $(BUILD_DIR)
	sed 's/^  SLOTS: 3;/  SLOTS: DEPTH;/; /^liveness/,$$d' $< > $@

$(BUILD_DIR)/slice_pipeline_stall.m: slice_pipeline.m | $(BUILD_DIR)
	sed 's/^  FULL_TABLE_STALL_IS_ERROR: false;/  FULL_TABLE_STALL_IS_ERROR: true;/' $< > $@

# runs

messages slice_pipeline messages_deep slice_pipeline_deep: %: $(BUILD_DIR)/%
	@echo "== $@"
	@$< > $(BUILD_DIR)/$@.log 2>&1 || { tail -n 60 $(BUILD_DIR)/$@.log; exit 1; }
	@sed -n '/^Status:/,$$p' $(BUILD_DIR)/$@.log | grep -v '^$$'

# one thread keeps the search breadth first, so the listed path is a shortest one
$(BUILD_DIR)/slice_pipeline_stall.c: THREADS = 1

# the stall is expected, so this target fails when the verifier finds none
witness: $(BUILD_DIR)/slice_pipeline_stall
	@echo "== full-table stall"
	@! $< > $(BUILD_DIR)/witness.log 2>&1
	@grep -q 'full-table stall' $(BUILD_DIR)/witness.log
	@grep -E '^(Startstate|Rule)' $(BUILD_DIR)/witness.log

clean:
	rm -rf $(BUILD_DIR)

.PHONY: all deep witness clean $(MODELS) messages_deep slice_pipeline_deep
.PRECIOUS: $(BUILD_DIR)/%.m $(BUILD_DIR)/%.c $(BUILD_DIR)/%
