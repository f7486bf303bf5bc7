MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3

$(MODEL_BUILD)/proj_rmw.c: model/proj_rmw.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The liveness run keeps one candidate value, so its state space is small.
$(MODEL_BUILD)/proj_rmw_live.c: model/proj_rmw.m
	mkdir -p $(MODEL_BUILD)
	sed 's/VALUES: 3;/VALUES: 1;/' $< > $(MODEL_BUILD)/proj_rmw_live.m
	rumur --threads $(MODEL_THREADS) --output $@ $(MODEL_BUILD)/proj_rmw_live.m

$(MODEL_BUILD)/proj_rmw: $(MODEL_BUILD)/proj_rmw.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/proj_rmw_live: $(MODEL_BUILD)/proj_rmw_live.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

model-proj: $(MODEL_BUILD)/proj_rmw $(MODEL_BUILD)/proj_rmw_live
	$(MODEL_BUILD)/proj_rmw
	$(MODEL_BUILD)/proj_rmw_live

.PHONY: model-proj
