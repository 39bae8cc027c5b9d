# Protocol models, checked with rumur outside CI: make model

MODELS := bank_table ownership ownership_host_reset
MODEL_DIR := build/model

.PHONY: model

model: $(foreach model,$(MODELS),$(MODEL_DIR)/$(model).result)

$(MODEL_DIR)/%.m: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# The host-reset model is the ownership model with one host reset after
# power-up and without its liveness checks, which would not finish there
$(MODEL_DIR)/ownership_host_reset.m: model/murphi/ownership.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  HOST_RESETS: 0;.*/  HOST_RESETS: 1;/' -e '/^liveness /,$$d' $< > $@
	grep -q '^  HOST_RESETS: 1;' $@

# Each checker must finish within five minutes and report no error
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.m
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
