MODEL_DIR := build/model
MODEL_NAMES := protocol pipeline
MODEL_TIME_LIMIT := 300

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 2 "^State Space Explored" $(MODEL_DIR)/$$name.log | tail -n 1; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then sed -n '/error trace for/,+2p' $(MODEL_DIR)/$$name.log; exit 1; fi; \
	done

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
