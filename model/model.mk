# Murphi models, run outside CI: make -f model/model.mk model-proj

MODEL_DIR ?= build/model
MODEL_THREADS ?= 3
MODEL_CC ?= gcc -O2 -mcx16

.PHONY: model-proj
model-proj: $(MODEL_DIR)/proj_rmw $(MODEL_DIR)/proj_rmw_live
	$(MODEL_DIR)/proj_rmw
	$(MODEL_DIR)/proj_rmw_live

# The liveness run keeps one candidate value, so its state space is small.
$(MODEL_DIR)/proj_rmw_live.m: model/proj_rmw.m
	mkdir -p $(MODEL_DIR)
	sed 's/VALUES: 3;/VALUES: 1;/' $< > $@

$(MODEL_DIR)/proj_rmw.m: model/proj_rmw.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
