# ============================================================================
# host.mk  Acceptance tests of the host package
# ============================================================================

HOST_TEST_BUILD := $(BUILD)/host_tests
HOST_MODEL      := $(HOST_TEST_BUILD)/profile_model
HOST_CLI        ?= $(PYTHON) -m wobbegong
HOST_ENV        := PYTHONPATH=$(CURDIR)/host
HOST_BUILDER    := $(HOST_ENV) $(PYTHON) tests/host/check_builder.py --cli "$(HOST_CLI)" --model $(HOST_MODEL)
HOST_PLANTED    := $(PYTHON) tests/host/planted_builder.py

.PHONY: host-builder

$(HOST_MODEL): tests/host/profile_model.cpp $(MODEL_DIR)/fce_model.h $(MODEL_LIB)
	mkdir -p $(HOST_TEST_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -pthread -I$(MODEL_DIR) $< $(MODEL_LIB) -o $@

# ----------------------------------------------------------------------------
# Builder
# ----------------------------------------------------------------------------
# Each check must first fail on its bad input: a builder that accepts in
# silence, a refusal that names neither line nor field, a profile changed
# before the model reads it, a case table that the reference reading
# contradicts, and a profile line that the model reads marked as refused.
HOST_PLANT_CASES := --only delay_over --only gain_clamps --only amplitude_clamps --only unknown_kind

host-builder: $(HOST_MODEL)
	rm -rf $(HOST_TEST_BUILD)/builder && mkdir -p $(HOST_TEST_BUILD)/builder
	! $(HOST_ENV) $(PYTHON) tests/host/check_builder.py --cli "$(HOST_PLANTED) silent '$(HOST_CLI)'" \
	  --model $(HOST_MODEL) --work $(HOST_TEST_BUILD)/builder/silent $(HOST_PLANT_CASES) \
	  > $(HOST_TEST_BUILD)/builder/silent.log
	grep -q "^0 passed, 4 failed" $(HOST_TEST_BUILD)/builder/silent.log
	grep -q "^FAIL  build gain_clamps  accepted" $(HOST_TEST_BUILD)/builder/silent.log
	! $(HOST_ENV) $(PYTHON) tests/host/check_builder.py --cli "$(HOST_PLANTED) unnamed '$(HOST_CLI)'" \
	  --model $(HOST_MODEL) --work $(HOST_TEST_BUILD)/builder/unnamed $(HOST_PLANT_CASES) \
	  > $(HOST_TEST_BUILD)/builder/unnamed.log
	grep -q "^0 passed, 4 failed" $(HOST_TEST_BUILD)/builder/unnamed.log
	grep -q "^FAIL  build amplitude_clamps  message names none of POWER" $(HOST_TEST_BUILD)/builder/unnamed.log
	! $(HOST_BUILDER) --work $(HOST_TEST_BUILD)/builder/profile --plant profile --only host_rician_k10 \
	  --only profile_rician_a > $(HOST_TEST_BUILD)/builder/profile.log
	grep -q "^FAIL  fields host_rician_k10  model: word 0x000 (a_0)" $(HOST_TEST_BUILD)/builder/profile.log
	grep -q "^FAIL  load profile_rician_a  word 0x000 (a_0) loaded" $(HOST_TEST_BUILD)/builder/profile.log
	sed 's/^\(delay_limit  *\)accept /\1DELAY  /' tests/cases/host_refusals.txt > $(HOST_TEST_BUILD)/builder/table.txt
	! $(HOST_BUILDER) --work $(HOST_TEST_BUILD)/builder/table --table $(HOST_TEST_BUILD)/builder/table.txt \
	  --only delay_limit > $(HOST_TEST_BUILD)/builder/table.log
	grep -q "table says DELAY, the reference reading of the user guide accept" $(HOST_TEST_BUILD)/builder/table.log
	sed 's/^\(lmat_limit  *\)accept /\1refuse /' tests/cases/host_profile_lines.txt > $(HOST_TEST_BUILD)/builder/lines.txt
	! $(HOST_BUILDER) --work $(HOST_TEST_BUILD)/builder/lines --lines $(HOST_TEST_BUILD)/builder/lines.txt \
	  --only lmat_limit > $(HOST_TEST_BUILD)/builder/lines.log
	grep -q "^FAIL  load lmat_limit  the model reads the line, the table says refuse" $(HOST_TEST_BUILD)/builder/lines.log
	$(HOST_BUILDER) --work $(HOST_TEST_BUILD)/builder/cases

# ----------------------------------------------------------------------------
# Long-run statistics of built Rician profiles, outside CI
# ----------------------------------------------------------------------------
# About a minute per profile on three threads. The K = 1 profile judged
# against the law of K = 10 must miss first.
HOST_STATS_THREADS ?= 3
HOST_STATS         := $(HOST_TEST_BUILD)/stats
HOST_TARGETS        = $$($(PYTHON) tests/host/stats_targets.py tests/cases/host_rician_$(1).txt)

.PHONY: host-stats

host-stats: $(HOST_MODEL)
	rm -rf $(HOST_STATS) && mkdir -p $(HOST_STATS)
	for k in k1 k10; do \
	  $(HOST_ENV) $(HOST_CLI) build tests/cases/host_rician_$$k.txt -o $(HOST_STATS)/$$k.profile || exit 1; done
	! $(HOST_MODEL) --tables rtl/tables --stats $(HOST_STATS)/k1.profile $(call HOST_TARGETS,k10) \
	  --seeds 4 --updates 16384 --threads $(HOST_STATS_THREADS) > $(HOST_STATS)/k1_as_k10.txt
	grep -q "tap 0 KS distance to Rice .* MISS" $(HOST_STATS)/k1_as_k10.txt
	set -o pipefail; status=0; for k in k1 k10; do \
	  $(HOST_MODEL) --tables rtl/tables --stats $(HOST_STATS)/$$k.profile $(call HOST_TARGETS,$$k) \
	    --threads $(HOST_STATS_THREADS) --table $(HOST_STATS)/envelope_$$k.csv | tee $(HOST_STATS)/$$k.txt || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Procedures against the simulated top level
# ----------------------------------------------------------------------------
# A profile loaded and switched through the command and through the Python
# interface, and a restore after a power-up at the arrival set's 35 ns, in CI.
# The planted rows pass only when their check fails: a profile word changed
# on the bus, a wrong expected output, constants without the anchor step and
# constants that release one input a tick late.
HOST_SIM_JOBS ?= 3
HOST_SIM      := $(HOST_ENV) $(PYTHON) tests/host/check_sim.py --binary $(TOP_BINARY) --cli "$(HOST_CLI)" \
                 --jobs $(HOST_SIM_JOBS)

.PHONY: host-procedures

host-procedures: $(TOP_BINARY)
	rm -rf $(HOST_TEST_BUILD)/sim
	$(HOST_SIM) --work $(HOST_TEST_BUILD)/sim --set ci --set planted

# Full bring-up at insertion delays of 0, 2.1 and 4 ns with staggered
# arrivals and lane skews, trained and untrained, the untrained bring-up
# with lane skews within its tolerance, the pattern error test with and
# without injected errors, and the planted silent transmitter, lane errors,
# bit-off skew after the bring-up and before its lane error tests, moved
# stimulus, miscounted injection and wait in host time, outside CI
.PHONY: host-bringup

host-bringup: $(TOP_BINARY)
	rm -rf $(HOST_TEST_BUILD)/bringup
	$(HOST_SIM) --work $(HOST_TEST_BUILD)/bringup --set bringup

# ----------------------------------------------------------------------------
# Scenarios against the simulated top level
# ----------------------------------------------------------------------------
# The staircase through the command, bit-exact, in CI (about 3 minutes on
# one job). The release runs the replay at two host latencies, the overrun
# at a step's k, the late request and the wrap, each beside its planted
# fault, about 10 minutes on three jobs.
HOST_SCENARIO := $(HOST_ENV) $(PYTHON) tests/host/check_scenario.py --binary $(TOP_BINARY) --cli "$(HOST_CLI)" \
                 --jobs $(HOST_SIM_JOBS)

.PHONY: host-scenario host-scenario-release

host-scenario: $(TOP_BINARY)
	rm -rf $(HOST_TEST_BUILD)/scenario
	$(HOST_SCENARIO) --work $(HOST_TEST_BUILD)/scenario --set ci

host-scenario-release: $(TOP_BINARY)
	rm -rf $(HOST_TEST_BUILD)/scenario_release
	$(HOST_SCENARIO) --work $(HOST_TEST_BUILD)/scenario_release --set release
