BUILD := ../build/murphi
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur --threads $(THREADS) --pack-state off --set-capacity 536870912
CFLAGS := -O2 -mcx16

# every protocol rule moves a descriptor on or spends a bounded budget, so a stuck state is a
# deadlock. The pipeline idles in place and checks draining with its own counter instead.
DEADLOCK_rob_protocol := stuck
DEADLOCK_rob_pipeline := off

MODELS := rob_protocol rob_pipeline rob_pipeline_cache2

# fault variants: model, constant changed, error expected
FAULTS := protocol_overrun protocol_early_skip protocol_rebase protocol_initial_head protocol_clamp protocol_mask \
	protocol_flush protocol_wrap pipeline_lookup pipeline_drained pipeline_head pipeline_freed pipeline_ages \
	pipeline_overrun pipeline_early_skip pipeline_rebase

protocol_overrun.model := rob_protocol
protocol_overrun.change := s/WAIT_FOR_HEAD_SLOT: true/WAIT_FOR_HEAD_SLOT: false/
protocol_overrun.error := an overrun was returned from a full window

# the earlier window rule, which returns a resumed connection's burst as overruns
protocol_early_skip.model := rob_protocol
protocol_early_skip.change := s/EARLY_SKIP: true/EARLY_SKIP: false/
protocol_early_skip.error := an in-order descriptor was returned as an overrun

# the earlier rule for an arrival beyond an empty window, which returns it and leaves the head
protocol_rebase.model := rob_protocol
protocol_rebase.change := s/REBASE_BEYOND_WINDOW: true/REBASE_BEYOND_WINDOW: false/
protocol_rebase.error := an arrival after a burst loss was returned as an overrun

protocol_initial_head.model := rob_protocol
protocol_initial_head.change := s/INITIAL_HEAD_RULE: true/INITIAL_HEAD_RULE: false/
protocol_initial_head.error := a new descriptor was returned as a duplicate

protocol_clamp.model := rob_protocol
protocol_clamp.change := s/CLAMP_OPEN_IN_RESET: true/CLAMP_OPEN_IN_RESET: false/
protocol_clamp.error := deadlock

protocol_mask.model := rob_protocol
protocol_mask.change := s/MASK_WAITS_FOR_EMPTY_PATH: true/MASK_WAITS_FOR_EMPTY_PATH: false/
protocol_mask.error := egress PSNs of a connection out of order

protocol_flush.model := rob_protocol
protocol_flush.change := s/FLUSH_AFTER_INGRESS_DRAINS: true/FLUSH_AFTER_INGRESS_DRAINS: false/
protocol_flush.error := egress PSNs of a connection out of order

# not a fix: a stream that starts just below the PSN wrap shows a limit of the initial head rule
protocol_wrap.model := rob_protocol
protocol_wrap.change := s/FIRST_PSN: 0/FIRST_PSN: 7/
protocol_wrap.error := a new descriptor was returned as a duplicate

pipeline_lookup.model := rob_pipeline
pipeline_lookup.change := s/DRAINED_WRITE_RULE: 2/DRAINED_WRITE_RULE: 0/
pipeline_lookup.error := two contexts for one connection

# the specified rule for drained writes, which deadlocks
pipeline_drained.model := rob_pipeline
pipeline_drained.change := s/DRAINED_WRITE_RULE: 2/DRAINED_WRITE_RULE: 1/
pipeline_drained.error := descriptors do not drain with the outputs ready

pipeline_head.model := rob_pipeline
pipeline_head.change := s/HEAD_AFTER_PREVIOUS_CYCLE: true/HEAD_AFTER_PREVIOUS_CYCLE: false/
pipeline_head.error := window stage judged against a stale head

pipeline_freed.model := rob_pipeline
pipeline_freed.change := s/HIT_NEEDS_ALLOCATED: true/HIT_NEEDS_ALLOCATED: false/
pipeline_freed.error := lookup hit a context of another connection

pipeline_ages.model := rob_pipeline
pipeline_ages.change := s/AGES_IN_FLOPS: true/AGES_IN_FLOPS: false/
pipeline_ages.error := descriptors do not drain with the outputs ready

pipeline_overrun.model := rob_pipeline
pipeline_overrun.change := s/WAIT_FOR_HEAD_SLOT: true/WAIT_FOR_HEAD_SLOT: false/
pipeline_overrun.error := an overrun was returned from a full window

pipeline_early_skip.model := rob_pipeline
pipeline_early_skip.change := s/EARLY_SKIP: true/EARLY_SKIP: false/
pipeline_early_skip.error := an in-order descriptor was returned as an overrun

pipeline_rebase.model := rob_pipeline
pipeline_rebase.change := s/REBASE_BEYOND_WINDOW: true/REBASE_BEYOND_WINDOW: false/
pipeline_rebase.error := an arrival after a burst loss was returned as an overrun

.PHONY: model faults clean $(MODELS) $(FAULTS)

model: $(MODELS)

faults: $(FAULTS)

$(BUILD):
	mkdir -p $@

$(BUILD)/rob_pipeline_cache2.m: rob_pipeline.m | $(BUILD)
	sed -e 's/CACHE_ENTRIES: 1;/CACHE_ENTRIES: 2;/' $< > $@
	! cmp -s $< $@

$(BUILD)/rob_%.m: rob_%.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$(firstword $(subst _cache, ,$*))) $< -o $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) /usr/bin/time -f '$@: %e s' $< > $(BUILD)/$@.log 2> $(BUILD)/$@.time || { tail -n 30 $(BUILD)/$@.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$@.log
	cat $(BUILD)/$@.time

$(FAULTS): | $(BUILD)
	sed -e '$($@.change)' $($@.model).m > $(BUILD)/$@.m
	! cmp -s $($@.model).m $(BUILD)/$@.m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$($@.model)) $(BUILD)/$@.m -o $(BUILD)/$@.c
	cc $(CFLAGS) -o $(BUILD)/$@.verifier $(BUILD)/$@.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$@.verifier > $(BUILD)/$@.log
	grep -q '$($@.error)' $(BUILD)/$@.log
	@echo "$@: $($@.error)"

clean:
	rm -rf $(BUILD)
