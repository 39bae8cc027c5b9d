# Protocol models, checked with rumur outside CI: make model

MODELS := bank_table ownership ownership_host_reset
MODEL_DIR := build/model

.PHONY: model

model: $(foreach model,$(MODELS),$(MODEL_DIR)/$(model).result)

# Each checker must finish within five minutes and report no error
$(MODEL_DIR)/%.result: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 4 $< --output $(MODEL_DIR)/$*.c
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 30 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log || { tail -n 30 $(MODEL_DIR)/$*.log; exit 1; }
	tail -n 4 $(MODEL_DIR)/$*.log > $@

# Project checks on the RTL and the placed partition
.PHONY: fourstate scan-shift

fourstate:
	scripts/fourstate.sh

scan-shift: build/ndp_rank/place.odb
	scripts/scan_shift.sh ndp_rank
