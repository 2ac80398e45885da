# =====================================================================
# model.mk
# Murphi models of forwarding and the queue pipeline
# =====================================================================

# Keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD     := build/model
MODEL_THREADS   := 4
MODEL_NAMES     := wdb_messages wdb_queue_pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model

# The verifiers run one after the other, so no more than MODEL_THREADS
# threads are in use under make -j.
model: $(MODEL_VERIFIERS)
	$(MODEL_BUILD)/wdb_messages > $(MODEL_BUILD)/wdb_messages.log 2>&1 || { tail -n 80 $(MODEL_BUILD)/wdb_messages.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/wdb_messages.log
	tail -n 1 $(MODEL_BUILD)/wdb_messages.log
	$(MODEL_BUILD)/wdb_queue_pipeline > $(MODEL_BUILD)/wdb_queue_pipeline.log 2>&1 || { tail -n 80 $(MODEL_BUILD)/wdb_queue_pipeline.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/wdb_queue_pipeline.log
	tail -n 1 $(MODEL_BUILD)/wdb_queue_pipeline.log

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
