# ============================================================================
# coverage.mk  Line coverage of the RTL by the top-level testbench
# ============================================================================

COVERAGE_BUILD     ?= build/coverage
COVERAGE_OBJ       := $(COVERAGE_BUILD)/obj
COVERAGE_BINARY    := $(COVERAGE_OBJ)/tb_top
COVERAGE_DATA      := $(COVERAGE_BUILD)/data
COVERAGE_JOBS      ?= 3
COVERAGE_RUN_JOBS  ?= 3
COVERAGE_LIMIT     ?= 3600
COVERAGE_THRESHOLD ?= 90
COVERAGE_TOOL      ?= verilator_coverage

# Every set of the case list except the planted faults, whose cases end in
# $$fatal and so write no coverage data
COVERAGE_SKIP      ?= selftest
COVERAGE_SETS      ?= $(filter-out $(COVERAGE_SKIP),$(sort $(shell awk '!/^\#/ && NF { print $$1 }' tests/top/top_cases.txt)))

# The later --Mdir and --build-jobs override those of the plain testbench
COVERAGE_FLAGS     := $(TOP_FLAGS) --coverage-line --Mdir $(COVERAGE_OBJ) --build-jobs $(COVERAGE_JOBS)

.PHONY: coverage coverage-build coverage-report check-coverage-table

coverage-build: $(COVERAGE_BINARY)

$(COVERAGE_BINARY): $(TOP_RTL) $(TOP_PRIMS) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_CPP) $(TOP_HEADERS) model/fce_model.h \
                    tests/top/top.mk tests/top/compile.sh tests/coverage/coverage.mk
	mkdir -p $(COVERAGE_OBJ)
	sha256sum $(TOP_RTL) > $(COVERAGE_BUILD)/sources.sha256
	OBJCACHE=$(abspath tests/top/compile.sh) $(TOP_VERILATOR) $(COVERAGE_FLAGS) $(TOP_RTL) $(TOP_PRIMS) $(TOP_BENCH) \
	    $(abspath $(TOP_CPP)) > $(COVERAGE_BUILD)/verilator.log 2>&1 || \
	    (tail -40 $(COVERAGE_BUILD)/verilator.log; exit 1)
	bash tests/top/compile.sh --main-process $(COVERAGE_OBJ)

# Cases, then the merge and the table. A failed case leaves no data, and the
# target fails on it after the table is written. The case list is kept as
# it was at the start, because the table checks each case's data against it.
coverage: $(COVERAGE_BINARY)
	rm -rf $(COVERAGE_DATA) $(COVERAGE_BUILD)/logs
	mkdir -p $(COVERAGE_DATA)
	cp tests/top/top_cases.txt $(COVERAGE_BUILD)/top_cases.txt
	COVERAGE_BINARY=$(abspath $(COVERAGE_BINARY)) COVERAGE_DATA=$(abspath $(COVERAGE_DATA)) \
	  $(TOP_PYTHON) tests/top/run_top.py --jobs $(COVERAGE_RUN_JOBS) --limit $(COVERAGE_LIMIT) \
	  --binary tests/coverage/coverage_case.sh --logs $(COVERAGE_BUILD)/logs \
	  $(addprefix --set ,$(COVERAGE_SETS)) | tee $(COVERAGE_BUILD)/cases.txt; \
	  echo $${PIPESTATUS[0]} > $(COVERAGE_BUILD)/cases.status
	$(MAKE) --no-print-directory coverage-report COVERAGE_SETS="$(COVERAGE_SETS)"
	exit $$(cat $(COVERAGE_BUILD)/cases.status)

# Line numbers are those of the build, so the RTL must not have changed since
coverage-report:
	sha256sum --check --quiet $(COVERAGE_BUILD)/sources.sha256
	rm -rf $(COVERAGE_BUILD)/annotated
	$(COVERAGE_TOOL) --write $(COVERAGE_BUILD)/merged.dat $(wildcard $(COVERAGE_DATA)/*.dat)
	$(COVERAGE_TOOL) --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	$(COVERAGE_TOOL) --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat \
	  > /dev/null
	$(PYTHON) tools/coverage_table.py --info $(COVERAGE_BUILD)/merged.info --data $(COVERAGE_DATA) \
	  --cases $(COVERAGE_BUILD)/top_cases.txt $(addprefix --set ,$(COVERAGE_SETS)) --source rtl \
	  --threshold $(COVERAGE_THRESHOLD) | tee $(COVERAGE_BUILD)/table.txt; exit $${PIPESTATUS[0]}

# The table must reject a total of 50 %, a second or less
check-coverage-table:
	mkdir -p $(COVERAGE_BUILD)
	! $(PYTHON) tools/coverage_table.py --info tests/cases/coverage_low.info --source rtl --threshold 90 \
	  > $(COVERAGE_BUILD)/coverage_low.txt
	grep -q "line coverage 50.0 % below the threshold" $(COVERAGE_BUILD)/coverage_low.txt
