# Murphi models of the slice queue protocol, run by make model

MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur --threads 4
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-tools model-messages model-pipeline-enqueue model-pipeline-dequeue model-seeded

model: model-messages model-pipeline-enqueue model-pipeline-dequeue model-seeded

model-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# model sources for each run

$(MODEL_DIR)/messages.m: model/qm_messages.m | model-tools
	cp $< $@

$(MODEL_DIR)/pipeline-enqueue.m: model/qm_pipeline.m | model-tools
	cp $< $@

$(MODEL_DIR)/pipeline-dequeue.m: model/qm_pipeline.m | model-tools
	sed -e 's/^  OTHER_ENQUEUES: true;/  OTHER_ENQUEUES: false;/' \
	    -e 's/^  OTHER_DEQUEUES: false;/  OTHER_DEQUEUES: true;/' $< > $@
	grep -q '^  OTHER_ENQUEUES: false;' $@
	grep -q '^  OTHER_DEQUEUES: true;' $@

# The seeded copy never hits in the tail-state cache, so it must fail.
$(MODEL_DIR)/seeded.m: model/qm_pipeline.m | model-tools
	sed 's/if !hit & tail_cache\[i\]\.valid & tail_cache\[i\]\.queue = FULL then/if false then/' $< > $@
	! cmp -s $< $@

# verifiers

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_DIR)/$*.c -lpthread

# runs

model-messages model-pipeline-enqueue model-pipeline-dequeue: model-%: $(MODEL_DIR)/%.verifier
	@echo "model: $* running"
	@timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL, timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@echo "model: $* pass,$$(grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1)"

model-seeded: $(MODEL_DIR)/seeded.verifier
	@echo "model: seeded running, must fail"
	@timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/seeded.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_DIR)/seeded.log; then \
	  echo "model: seeded FAIL, the checker missed the seeded bug (exit $$status)"; exit 1; \
	fi
	@echo "model: seeded caught,$$(grep -A2 'error trace for the error' $(MODEL_DIR)/seeded.log | tail -1)"
