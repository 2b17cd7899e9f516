# ============================================================================
# mutants.mk  Planted-fault run and device check of the flow
# ============================================================================

MUTANT_TABLE      ?= tests/mutants/table.txt
MUTANT_JOBS       ?= 12
MUTANT_BUILD_JOBS ?= 2
MUTANT_CASE_JOBS  ?= 4
MUTANT_FLAGS      ?=

.PHONY: mutants check-flow

# A run with a timing waiver must be refused
check-flow:
	$(PYTHON) flow/check_device.py
	! $(PYTHON) flow/check_device.py tests/cases/flow_waiver_bad.sh > $(BUILD)/flow_waiver_bad.txt
	grep -q "timing-allow-fail is not allowed" $(BUILD)/flow_waiver_bad.txt

# The unchanged testbench is the tree's own build, so only mutants are compiled
mutants: $(TOP_BINARY)
	$(PYTHON) tools/mutate.py run --table $(MUTANT_TABLE) --jobs $(MUTANT_JOBS) \
	  --build-jobs $(MUTANT_BUILD_JOBS) --case-jobs $(MUTANT_CASE_JOBS) --baseline-binary $(TOP_BINARY) \
	  $(MUTANT_FLAGS)

# The same beside a build of the unchanged testbench that another make runs.
# Each planted-fault build generates its sources at once and compiles once
# the unchanged binary exists, and the baseline cases wait for it.
.PHONY: mutants-beside
mutants-beside:
	TOP_WAIT_FOR=$(abspath $(TOP_BINARY)) $(PYTHON) tools/mutate.py run --table $(MUTANT_TABLE) --jobs $(MUTANT_JOBS) \
	  --build-jobs $(MUTANT_BUILD_JOBS) --case-jobs $(MUTANT_CASE_JOBS) --baseline-binary $(TOP_BINARY) \
	  --baseline-wait 3600 $(MUTANT_FLAGS)
