MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3

# The full-size run leaves out the liveness proof, which does not finish
# within five minutes at that size.
$(MODEL_BUILD)/cache.c: model/cache.m
	mkdir -p $(MODEL_BUILD)
	sed '/^-- DEADLOCK/,$$d' $< > $(MODEL_BUILD)/cache.m
	rumur --threads $(MODEL_THREADS) --output $@ $(MODEL_BUILD)/cache.m

# The liveness run keeps one queued cell and one beat per block.
$(MODEL_BUILD)/cache_live.c: model/cache.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/QUEUE_DEPTH: 2;/QUEUE_DEPTH: 1;/' -e 's/BEATS: 2;/BEATS: 1;/' $< > $(MODEL_BUILD)/cache_live.m
	rumur --threads $(MODEL_THREADS) --output $@ $(MODEL_BUILD)/cache_live.m

$(MODEL_BUILD)/cache: $(MODEL_BUILD)/cache.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/cache_live: $(MODEL_BUILD)/cache_live.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

model-cache: $(MODEL_BUILD)/cache $(MODEL_BUILD)/cache_live
	$(MODEL_BUILD)/cache
	$(MODEL_BUILD)/cache_live

.PHONY: model-cache
