# Murphi models of the ring ordering rules

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODELS := ring_messages read_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@for m in $(MODELS); do \
	  echo "model: checking $$m"; \
	  $(MODEL_DIR)/$$m.verifier > $(MODEL_DIR)/$$m.log 2>&1; status=$$?; \
	  grep "rules fired in" $(MODEL_DIR)/$$m.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$m.log; then \
	    tail -n 60 $(MODEL_DIR)/$$m.log; \
	    echo "model: $$m FAILED"; \
	    exit 1; \
	  fi; \
	  echo "model: $$m passed"; \
	done

$(MODEL_DIR):
	mkdir -p $@

# generate the verifier
$(MODEL_DIR)/%.c: formal/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# compile it
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
