# Murphi models of the event ordering and the shard front end (outside CI)
#
# Each model runs as written and as one faulty variant. The variant must
# fail with its own error, so that a model that has lost its checks fails too.

BUILD := ../build/model
THREADS := 8
LIMIT := 300

RUMUR := rumur
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CC := cc
CFLAGS := -O2 -mcx16

RUNS := ordering ordering_first_plan shard_pipeline shard_pipeline_stale_prev

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: results.txt

results.txt: $(RUNS:%=$(BUILD)/%.summary)
	cat $^ > $@

$(BUILD):
	mkdir -p $@

# models and variants
$(BUILD)/ordering.m: ordering.m | $(BUILD)
	cp $< $@

$(BUILD)/ordering_first_plan.m: ordering.m | $(BUILD)
	sed 's/^  KEEP_FREE: 1;/  KEEP_FREE: 0;/' $< > $@
	grep -q '^  KEEP_FREE: 0;' $@

$(BUILD)/shard_pipeline.m: shard_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/shard_pipeline_stale_prev.m: shard_pipeline.m | $(BUILD)
	sed 's/^  STALE_PREV: 0;/  STALE_PREV: 1;/' $< > $@
	grep -q '^  STALE_PREV: 1;' $@

# checkers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# runs and their expected outcome
$(BUILD)/%.log: $(BUILD)/%.run
	timeout $(LIMIT) $< > $@.part 2>&1; echo "exit status $$?" >> $@.part
	mv $@.part $@

$(BUILD)/ordering.summary: $(BUILD)/ordering.log summary.sh
	sh summary.sh ordering pass $< > $@

$(BUILD)/ordering_first_plan.summary: $(BUILD)/ordering_first_plan.log summary.sh
	sh summary.sh ordering_first_plan 'deadlock' $< > $@

$(BUILD)/shard_pipeline.summary: $(BUILD)/shard_pipeline.log summary.sh
	sh summary.sh shard_pipeline pass $< > $@

$(BUILD)/shard_pipeline_stale_prev.summary: $(BUILD)/shard_pipeline_stale_prev.log summary.sh
	sh summary.sh shard_pipeline_stale_prev 'invariant "(levels|lists) equal the book" failed' $< > $@

clean:
	rm -rf $(BUILD)
