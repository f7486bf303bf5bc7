MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3

$(MODEL_BUILD)/cache.c: model/cache.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/cache: $(MODEL_BUILD)/cache.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

model-cache: $(MODEL_BUILD)/cache
	$(MODEL_BUILD)/cache

.PHONY: model-cache
