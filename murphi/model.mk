# MURPHI MODELS
MODEL_DIR := build/murphi
MODEL_SOURCE := murphi
MODEL_CASES := tests/cases/murphi
MODELS := messages pipeline
MODEL_SIZED := pipeline_deep pipeline_stream
MODEL_RUNS := $(MODELS) $(MODEL_SIZED)
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 600

# Each case is a patch that puts one rule of a model in its naive form, and the kind of error
# its counterexample must report.
MODEL_FAULTS := \
	messages_probe_switch:order \
	messages_window_release:order \
	messages_queue_order:order \
	messages_bist_early:ownership \
	messages_flush_keeps_fill:data \
	messages_privilege:data \
	messages_reset_reruns:order \
	messages_reset_hangs:deadlock \
	pipeline_duplicate_fill:data \
	pipeline_duplicate_writes_ops:data \
	pipeline_ops_from_buffer:data \
	pipeline_pending_from_flop:ownership \
	pipeline_stale_merge:data \
	pipeline_fill_ignores_waiting_hit:ownership \
	pipeline_fill_ignores_compare:ownership \
	pipeline_bist_early:ownership \
	pipeline_flush_write_race:data \
	pipeline_flush_keeps_fill:data \
	pipeline_line_after_flush:data \
	pipeline_privilege:data \
	pipeline_port_from_flop:ownership \
	pipeline_accept_without_drop:order \
	pipeline_drop_without_reread:order \
	pipeline_fill_ignores_drop:ownership \
	pipeline_bist_ignores_drop:ownership \
	pipeline_queue_before_back:order

MODEL_FAULT_NAMES := $(foreach fault,$(MODEL_FAULTS),$(firstword $(subst :, ,$(fault))))

# The sized runs are the pipeline model with other sizes. The deep run has
# four ways and a stream of four lines, which is the least that fills every
# stage of the hit path at once, and the least in which a dropped line has
# another behind it. The stream run has five, the least in which a line waits
# in the back register while cycle 2 holds the next, with one redirect and no
# BIST request, which keeps it inside the time-out.
MODEL_SIZES_pipeline_deep := WAYS:4 LINES:4 PRIVILEGES:1 REDIRECTS:2 BIST_REQUESTS:1
MODEL_SIZES_pipeline_stream := WAYS:5 LINES:5 PRIVILEGES:1 REDIRECTS:1 BIST_REQUESTS:0

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/cases/%.m $(MODEL_DIR)/cases/%.c $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODEL_SIZED)))

# BUILD
$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# A case is its model with one patch applied, so the cases follow every other change to the model.
$(MODEL_DIR)/cases/%.m: $(MODEL_CASES)/%.patch $(addprefix $(MODEL_SOURCE)/,$(addsuffix .m,$(MODELS)))
	mkdir -p $(MODEL_DIR)/cases
	cp $(MODEL_SOURCE)/$(firstword $(subst _, ,$*)).m $@.new
	patch --quiet --no-backup-if-mismatch $@.new < $<
	mv $@.new $@

$(MODEL_DIR)/cases/%.c: $(MODEL_DIR)/cases/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODEL_SIZED))): $(MODEL_DIR)/%.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@.new
	for size in $(MODEL_SIZES_$*); do \
	  name=$${size%%:*}; \
	  value=$${size##*:}; \
	  grep -q "^  $$name: [0-9]*;" $@.new || { echo "no size $$name in $<"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@.new; \
	done
	mv $@.new $@

$(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODEL_SIZED))): $(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUN
# A verifier that times out, crashes or prints no verdict fails like one that
# finds an error.
model: $(addprefix $(MODEL_DIR)/,$(MODEL_RUNS))
	@failed=0; \
	for name in $(MODEL_RUNS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: no error, $$states"; \
	  else \
	    echo "model $$name: FAILED with exit $$status after $$seconds s, see $$log"; \
	    sed -n '/error trace for the error/{n;n;p;q}' $$log; \
	    grep -m 1 'liveness property' $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

model-faults: $(addprefix $(MODEL_DIR)/cases/,$(MODEL_FAULT_NAMES))
	@passed=0; \
	failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; \
	  kind=$${fault##*:}; \
	  log=$(MODEL_DIR)/cases/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/cases/$$name > $$log 2>&1; \
	  status=$$?; \
	  found=$$(grep -E -m 1 "(^[[:space:]]+|Assertion failed: [^ ]*: |invariant \"|liveness property \")$$kind: " $$log); \
	  if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	    echo "case $$name: counterexample, $$(echo $$found | sed 's/^Assertion failed: [^ ]*: //; s/:$$//')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "case $$name: FAILED, no $$kind counterexample (exit $$status), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
