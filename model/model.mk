MODEL_DIR := build/model
MODEL_NAMES := record_protocol bin_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.run

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model past its time limit or with any error fails, and its log is kept as .fail
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.run
	rm -f $@ $(MODEL_DIR)/$*.fail
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.fail 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.fail
	mv $(MODEL_DIR)/$*.fail $@
	tail -3 $@
