# ============================================================================
# tests.mk  Build and run the channel model unit tests
# ============================================================================

MODEL_TEST_DIR   := tests/model
MODEL_TEST_BUILD := $(BUILD)/model_tests
MODEL_TEST_WORK  := $(MODEL_TEST_BUILD)/work
MODEL_TEST_BIN   := $(MODEL_TEST_BUILD)/model_tests
MODEL_TEST_SRC   := $(sort $(wildcard $(MODEL_TEST_DIR)/*.cpp))
MODEL_TEST_HDR   := $(wildcard $(MODEL_TEST_DIR)/*.h)
MODEL_TEST_OBJ   := $(patsubst $(MODEL_TEST_DIR)/%.cpp,$(MODEL_TEST_BUILD)/%.o,$(MODEL_TEST_SRC))

.PHONY: model-test model-test-bin

model-test-bin: $(MODEL_TEST_BIN)

# The suite must fail on a table cut short by one entry before its real run counts
model-test: $(MODEL_TEST_BIN)
	rm -rf $(MODEL_TEST_WORK) && mkdir -p $(MODEL_TEST_WORK)/short_tables
	head -n -1 rtl/tables/sine_quarter.mem > $(MODEL_TEST_WORK)/short_tables/sine_quarter.mem
	cp rtl/tables/gauss_icdf.mem $(MODEL_TEST_WORK)/short_tables/
	if $(MODEL_TEST_BIN) --tables $(MODEL_TEST_WORK)/short_tables --work $(MODEL_TEST_WORK) \
	  > $(MODEL_TEST_WORK)/short_tables.log 2>&1; then \
	  echo "model-test: suite passed on a short sine table"; exit 1; fi
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(MODEL_TEST_WORK)/short_tables.log
	$(MODEL_TEST_BIN) --tables rtl/tables --work $(MODEL_TEST_WORK)

$(MODEL_TEST_BUILD)/%.o: $(MODEL_TEST_DIR)/%.cpp $(MODEL_TEST_HDR) $(MODEL_DIR)/fce_model.h
	mkdir -p $(MODEL_TEST_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_DIR) -I$(MODEL_TEST_DIR) -c $< -o $@

$(MODEL_TEST_BIN): $(MODEL_TEST_OBJ) $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_TEST_OBJ) $(MODEL_LIB) -o $@

# Every planted fault of the model must fail the suite in the tests its row
# names, outside CI
MODEL_FAULTS := tests/cases/model_faults.txt

.PHONY: model-faults

model-faults: $(MODEL_TEST_OBJ)
	rm -rf $(MODEL_TEST_BUILD)/faults
	$(PYTHON) $(MODEL_TEST_DIR)/run_faults.py --table $(MODEL_FAULTS) --out $(MODEL_TEST_BUILD)/faults \
	  --cxx "$(MODEL_CXX)" --flags "$(MODEL_CXXFLAGS)" --jobs 3 $(MODEL_TEST_OBJ)
