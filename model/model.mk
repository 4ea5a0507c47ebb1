MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODELS := ring_messages read_pipeline

# the pipeline model ends in a state that only repeats itself, which is not a deadlock
RUMUR_FLAGS_ring_messages :=
RUMUR_FLAGS_read_pipeline := --deadlock-detection stuck

.PHONY: model
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).c $(MODEL_DIR)/$(m).verifier)
model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1
	grep -q 'No error found' $@.run
	mv $@.run $@
