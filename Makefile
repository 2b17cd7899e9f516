# ============================================================================
# Makefile  Build, test and implementation targets
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3
export TMPDIR ?= /tmp

TRELLIS_DB  ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
SEED        ?= 1
SEEDS       ?= 1 2 3 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_PKG     := rtl/common/fce_pkg.sv rtl/link/link_pkg.sv
RTL_SRC     := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv))) rtl/fce_top.sv
SIM_PRIMS   := $(sort $(wildcard sim/prims/*.sv))
TABLES      := rtl/tables/sine_quarter.mem rtl/tables/gauss_icdf.mem
LPF         := constraints/pins.lpf

.PHONY: release-pnr release-runs all ci check-pins check-tables check-tools check-docs lint model model-test unit tb synth pack pnr pnr-seeds sdf release stats clean

all: ci

# ----------------------------------------------------------------------------
# Static checks
# ----------------------------------------------------------------------------
check-pins:
	$(PYTHON) tools/pin_plan.py --check
	$(PYTHON) tools/check_pins.py --db $(TRELLIS_DB) constraints/pins.lpf
	$(PYTHON) tools/check_pins.py --db $(TRELLIS_DB) --self-test

check-tables:
	mkdir -p $(BUILD)/tables
	$(PYTHON) tools/gen_tables.py --out $(BUILD)/tables
	diff -q $(BUILD)/tables/sine_quarter.mem rtl/tables/sine_quarter.mem
	diff -q $(BUILD)/tables/gauss_icdf.mem rtl/tables/gauss_icdf.mem

# Init values are configuration state on the FPGA, so PROCASSINIT is off.
# dp_rst is asserted asynchronously and released synchronously, so it may
# serve both as a synchronous and as an asynchronous reset.
LINT_FLAGS  := -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET --timing --timescale 1ps/1ps

# The report tools must reject a report with a missed clock, an exceeded and
# an unlisted crossing and no edge-clock promotion, a log with a hold
# violation or cut short, a delay file with a malformed and a missing route
# or with anchor routes and a reference lag outside their windows, and a
# memory crossing over its separation or unparsed, and pass the clean cases.
# The receive release rule must hold for every arrival combination, and fail
# without the gearing offsets and on arrivals beyond the skew.
MEMORY_CASES := --expect "receive ring 0" --expect "profile copy, datapath"
check-tools: check-coverage-table check-agreement-tool
	! $(PYTHON) tools/pnr_report.py tests/cases/pnr_report_bad.json tests/cases/pnr_report_bad.log > $(BUILD)/pnr_report_bad.txt
	grep -q "has no bound" $(BUILD)/pnr_report_bad.txt
	$(PYTHON) tools/pnr_report.py tests/cases/pnr_report_clean.json tests/cases/pnr_report_clean.log > $(BUILD)/pnr_report_clean.txt
	! $(PYTHON) tools/pnr_report.py tests/cases/pnr_report_clean.json tests/cases/pnr_report_hold.log > $(BUILD)/pnr_report_hold.txt
	grep -q "hold violation: 1 reported" $(BUILD)/pnr_report_hold.txt
	grep -q -- "-0.05 ns" $(BUILD)/pnr_report_hold.txt
	! $(PYTHON) tools/pnr_report.py tests/cases/pnr_report_clean.json tests/cases/pnr_report_cut.log > $(BUILD)/pnr_report_cut.txt
	grep -q "timing report incomplete: no final 'Max frequency for clock' line for .*coef_clk" $(BUILD)/pnr_report_cut.txt
	! $(PYTHON) tools/sdf_routes.py tests/cases/sdf_routes_bad.sdf > $(BUILD)/sdf_routes_bad.txt 2>&1
	grep -q "cannot parse" $(BUILD)/sdf_routes_bad.txt
	grep -q "route missing: PLL B CLKOS" $(BUILD)/sdf_routes_bad.txt
	! $(PYTHON) tools/sdf_routes.py tests/cases/sdf_routes_outside.sdf > $(BUILD)/sdf_routes_outside.txt 2>&1
	grep -q "sdf_routes: error: PLL A CLKOS2 to the transmit anchor flops: 4.50 to 4.70 ns outside its window of 1.38 to 4.37 ns" $(BUILD)/sdf_routes_outside.txt
	grep -q "sdf_routes: error: PLL B CLKOS to the datapath anchor flop: 7.80 to 8.00 ns outside its window of 1.00 to 7.00 ns" $(BUILD)/sdf_routes_outside.txt
	grep -q "sdf_routes: error: reference lag of core PLL B behind core PLL A: 12.35 to 12.75 ns outside its window of 1.50 to 9.75 ns" $(BUILD)/sdf_routes_outside.txt
	$(PYTHON) tools/sdf_routes.py tests/cases/sdf_routes_inside.sdf > $(BUILD)/sdf_routes_inside.txt 2>&1
	$(PYTHON) tools/memory_crossings.py tests/cases/memory_crossings_good.sdf $(MEMORY_CASES) > $(BUILD)/memory_crossings_good.txt 2>&1
	! $(PYTHON) tools/memory_crossings.py tests/cases/memory_crossings_good.sdf > $(BUILD)/memory_crossings_missing.txt 2>&1
	grep -q "output ring: listed crossing not found" $(BUILD)/memory_crossings_missing.txt
	! $(PYTHON) tools/memory_crossings.py tests/cases/memory_crossings_slow.sdf $(MEMORY_CASES) > $(BUILD)/memory_crossings_slow.txt 2>&1
	grep -q "receive ring 0: 45.28 ns exceeds its separation of 44.00 ns" $(BUILD)/memory_crossings_slow.txt
	! $(PYTHON) tools/memory_crossings.py tests/cases/memory_crossings_bad.sdf $(MEMORY_CASES) > $(BUILD)/memory_crossings_bad.txt 2>&1
	grep -q "line 16: cannot parse" $(BUILD)/memory_crossings_bad.txt
	$(PYTHON) tools/release_rule.py --check > $(BUILD)/release_rule.txt
	grep -q "combinations, 0 failed" $(BUILD)/release_rule.txt
	! $(PYTHON) tools/release_rule.py --check --offsets 0 0 0 0 > $(BUILD)/release_rule_offsets.txt
	grep -q "beyond the accepted skew" $(BUILD)/release_rule_offsets.txt
	! $(PYTHON) tools/release_rule.py 0 1 3 4 > $(BUILD)/release_rule_spread.txt 2>&1
	grep -q "span 3 cycles, beyond the accepted skew" $(BUILD)/release_rule_spread.txt

check-docs:
	for doc in doc/*.rst runs/*/README.rst tests/mutants/README.rst; do $(PYTHON) -m docutils --halt=warning $$doc /dev/null || exit 1; done

lint:
	verilator --lint-only $(LINT_FLAGS) $(RTL_SRC) $(SIM_PRIMS) --top-module fce_top

# ----------------------------------------------------------------------------
# Model, unit and top-level tests
# ----------------------------------------------------------------------------
include model/model.mk
include tests/model/tests.mk
include tests/model/digest/digest.mk
include tests/top/top.mk
include tests/mutants/mutants.mk
include tests/coverage/coverage.mk
include tests/top/agreement.mk
include tests/unit/link/link.mk
include tests/netlist/netlist.mk
include tests/fourstate/fourstate.mk
include host/host.mk
include tests/host/host.mk

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/fce_top.json

$(BUILD)/synth/fce_top.json: $(RTL_SRC) $(TABLES) flow/synth.sh
	$(PYTHON) tools/stage.py $(BUILD)/synth/stamp --in $(RTL_SRC) $(TABLES) flow/synth.sh --out $@ -- \
	  bash flow/synth.sh $(BUILD)/synth $(RTL_SRC)

pack: synth
	bash flow/pack.sh $(BUILD)/pack $(BUILD)/synth/fce_top.json $(LPF)

pnr: synth
	$(PYTHON) tools/stage.py $(BUILD)/pnr/seed$(SEED)/stamp --in $(BUILD)/synth/fce_top.json $(LPF) flow/pnr.sh flow/floorplan.py tools/pnr_report.py \
	  --out $(BUILD)/pnr/seed$(SEED)/report.json -- \
	  bash flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED) $(BUILD)/synth/fce_top.json $(LPF)

# Every seed runs to its end, then the committed seed and one other must pass
pnr-seeds: synth
	mkdir -p $(BUILD)/pnr
	for s in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$s > $(BUILD)/pnr/seed$$s.out 2>&1 & done; wait
	set -o pipefail; $(PYTHON) tools/seed_summary.py --committed $(SEED) $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) | tee $(BUILD)/pnr/seeds.txt

# Reference and anchor routes and memory crossings, which nextpnr does not
# time, from the delay file
sdf: pnr
	$(PYTHON) tools/stage.py $(BUILD)/pnr/seed$(SEED)/sdf.stamp --in $(BUILD)/pnr/seed$(SEED)/routed.json \
	  $(LPF) flow/sdf.sh tools/sdf_routes.py tools/memory_crossings.py \
	  --out $(BUILD)/pnr/seed$(SEED)/routes.txt $(BUILD)/pnr/seed$(SEED)/memories.txt -- \
	  bash flow/sdf.sh $(BUILD)/pnr/seed$(SEED) $(LPF)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Every full-size run of a release, side by side, outside CI. Run it in a
# clean clone, so that each stage starts from the committed files. The
# sign-off place and route and the simulation runs are also targets of their
# own, so that each can run in a clean clone of the commit that it signs.
RELEASE_RUNS := top-rates top-rates-switch top-switch top-release-change top-long coverage netlist-smoke fourstate build-agreement link-unit-full model-switches \
                host-guide host-anchor top-lanes host-stats host-bringup host-scenario-release

# The delay-file checks run on every seed that routed. The committed seed's
# result decides the status, and every seed's is listed in sdf-seeds.txt.
SDF_SEEDS = for s in $(SEEDS); do \
	  if [ -f $(BUILD)/pnr/seed$$s/routed.json ] && $(MAKE) --no-print-directory sdf SEED=$$s > $(BUILD)/pnr/sdf$$s.out 2>&1; \
	  then echo "seed $$s: routes and memory crossings inside their windows"; \
	  else echo "seed $$s: delay-file check failed, see sdf$$s.out"; fi; \
	done | tee $(BUILD)/pnr/sdf-seeds.txt; grep -q "seed $(SEED): routes and memory" $(BUILD)/pnr/sdf-seeds.txt

release:
	$(MAKE) --no-print-directory -k -j 7 pnr-seeds $(RELEASE_RUNS) COVERAGE_RUN_JOBS=4; \
	  status=$$?; $(SDF_SEEDS) || status=1; exit $$status

release-pnr:
	$(MAKE) --no-print-directory pnr-seeds; \
	  status=$$?; $(SDF_SEEDS) || status=1; exit $$status

release-runs:
	$(MAKE) --no-print-directory -k -j 7 $(RELEASE_RUNS) COVERAGE_RUN_JOBS=4

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci: check-pins check-flow check-tables check-tools check-regmap check-docs lint link-unit model-test model-digest model-faults check-profiles \
    host-test host-builder tb host-sim host-procedures host-scenario mutants pack

clean:
	rm -rf $(BUILD)/*
