# ============================================================================
# model.mk  Build rules for the channel model and statistics program
# ============================================================================

MODEL_DIR      ?= model
MODEL_BUILD    ?= build/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
MODEL_THREADS  ?= 15

MODEL_LIB   := $(MODEL_BUILD)/libfcemodel.a
MODEL_STATS := $(MODEL_BUILD)/fce_stats

.PHONY: model-lib model-stats model-stats-run model-stats-los-run

model-lib: $(MODEL_LIB)

model-stats: $(MODEL_STATS)

# Full-length statistics runs, outside CI
stats: model-stats-run model-stats-los-run

model-stats-run: $(MODEL_STATS)
	mkdir -p runs/model_stats
	$(MODEL_STATS) --tables rtl/tables --out runs/model_stats --threads $(MODEL_THREADS)

model-stats-los-run: $(MODEL_STATS)
	mkdir -p runs/model_stats_los
	$(MODEL_STATS) --los --tables rtl/tables --out runs/model_stats_los --threads $(MODEL_THREADS)

$(MODEL_BUILD)/fce_model.o: $(MODEL_DIR)/fce_model.cpp $(MODEL_DIR)/fce_model.h
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_BUILD)/fce_model.o
	rm -f $@
	ar rcs $@ $^

$(MODEL_STATS): $(MODEL_DIR)/stats.cpp $(MODEL_DIR)/fce_model.h $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -pthread $< $(MODEL_LIB) -o $@
