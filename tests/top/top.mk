# ============================================================================
# top.mk  Top-level testbench build and run targets
# ============================================================================

TOP_BUILD      ?= build/tb
TOP_OBJ        ?= $(TOP_BUILD)/obj
TOP_BINARY     := $(TOP_OBJ)/tb_top
TOP_VERILATOR  ?= verilator
TOP_JOBS       ?= 8
TOP_PYTHON     ?= python3
TOP_RUN_JOBS   ?= 4
# C++ optimization of the testbench build, all but the main process, which
# compile.sh builds at -O0. CI builds at -O1.
TOP_OPT        ?= -O2

# Sources
TOP_PACKAGES   := rtl/common/fce_pkg.sv $(filter-out rtl/common/fce_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
TOP_RTL        ?= $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(shell find rtl -name '*.sv')))
TOP_PRIMS      ?= $(sort $(wildcard sim/prims/*.v sim/prims/*.sv))
TOP_BENCH      := tests/top/tb_usb_fifo.sv tests/top/tb_link_source.sv \
                  tests/top/tb_link_sink.sv tests/top/tb_link_loop.sv tests/top/tb_switch_check.sv tests/top/tb_sampling_point.sv \
                  tests/top/tb_top.sv
TOP_INCLUDES   := tests/top/tb_host_link.sv sim/prims/random_stream.svh
TOP_CPP        := tests/top/tb_bench.cpp tests/top/tb_host_link.cpp model/fce_model.cpp
TOP_HEADERS    := tests/common/stimulus_hash.h
TOP_EXTRA_CPP  ?=

TOP_FLAGS      := --binary --timing --timescale 1ps/1ps --top-module tb_top \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN +define+TB_RTL_PROBES \
                  -CFLAGS "-std=c++17 $(TOP_OPT) -I$(abspath model) -I$(abspath tests/common)" \
                  --output-groups 0 --Mdir $(TOP_OBJ) -o tb_top

.PHONY: tb top-build top-ci top-long top-selftest top-sweep top-all top-arrival

tb: top-ci

top-build: $(TOP_BINARY)

# The build is a stage of tools/stage.py, so it reruns when a source or an
# option changes (TOP_OPT among them), whatever the file dates. The source
# list is read afresh, so a new RTL file forces a rebuild. The object folder
# is cleared first, so that no object built with earlier flags survives. The
# job count reaches the command through the environment, because it does not
# change the build.
TOP_INPUTS     := $(TOP_RTL) $(TOP_PRIMS) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_CPP) $(TOP_HEADERS) model/fce_model.h $(TOP_EXTRA_CPP) \
                  tests/top/top.mk tests/top/compile.sh

.PHONY: top-stage
top-stage:

$(TOP_BINARY): top-stage
	mkdir -p $(TOP_OBJ)
	TOP_JOBS=$(TOP_JOBS) $(TOP_PYTHON) tools/stage.py $(TOP_BUILD)/stamp --in $(TOP_INPUTS) --out $@ -- \
	    bash -c 'rm -rf "$$0" && mkdir -p "$$0" && OBJCACHE=$(abspath tests/top/compile.sh) exec "$$@" --build-jobs "$$TOP_JOBS"' \
	    $(TOP_OBJ) \
	    $(TOP_VERILATOR) $(TOP_FLAGS) $(TOP_RTL) $(TOP_PRIMS) $(TOP_BENCH) $(abspath $(TOP_CPP) $(TOP_EXTRA_CPP)) \
	    > $(TOP_BUILD)/verilator.log 2>&1 || (tail -40 $(TOP_BUILD)/verilator.log; exit 1)
	bash tests/top/compile.sh --main-process $(TOP_OBJ)

# CI cases and the planted faults they must report, a few minutes
top-ci: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/arrival_cases.py --check
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set ci --set selftest

# Longer runs and directed cases, outside CI
top-long: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set long

# Planted faults that the bench must report
top-selftest: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set selftest

# Repeated power-ups and the arrival-phase sweep, about 25 minutes
top-sweep: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs \
	    --set power_up --set sweep

# Anchor calibration: insertion-delay sweep with the bring-up search, and
# power-ups with the restore, about 10 minutes, outside CI
.PHONY: top-anchor-cal
top-anchor-cal: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs \
	    --set anchor_cal

# Every arrival phase, the accepted pin skew, resets and power-ups per phase
# and the sample-age relocks, about 12 minutes, outside CI
top-arrival: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/arrival_cases.py --check
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set arrival

top-all: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs \
	    --set ci --set selftest --set long --set power_up --set sweep --set anchor_cal --set arrival --set lanes \
	    --set switch --set release_change

# Full-length rate run over 1,000 updates and its planted busy limit, about
# 10 minutes, outside CI
.PHONY: top-rates
top-rates: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --limit 3600 --binary $(TOP_BINARY) \
	    --logs $(TOP_BUILD)/logs --set rates
	grep -h "^rates:" $(TOP_BUILD)/logs/rates_full.log

# Line-of-sight cases, outside CI
.PHONY: top-los
top-los: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set los

# Full-length rate run with twelve profile switches, timed and continuing
# ones among them, and its planted switch counts, outside CI
.PHONY: top-rates-switch
top-rates-switch: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --limit 3600 --binary $(TOP_BINARY) \
	    --logs $(TOP_BUILD)/logs --set rates_switch
	grep -h "^rates:" $(TOP_BUILD)/logs/rates_switch.log

# Commands cut at every byte position under a small idle limit, and the
# status snapshot followed through switches, outside CI
.PHONY: top-host-recovery
top-host-recovery: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs \
	    --set host_recovery

# Data-lane pattern training, transmit test patterns and loopback, outside CI
.PHONY: top-lanes
top-lanes: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set lanes

# Timed and continuing switches, their restarts, resets and cancels, about
# 8 minutes with three cases at a time, outside CI
.PHONY: top-switch
top-switch: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs --set switch

# Receive release settings written while every input runs, the change of R
# and d together at 14 write phases, and two planted expectations, in the
# release
.PHONY: top-release-change
top-release-change: $(TOP_BINARY)
	$(TOP_PYTHON) tests/top/run_top.py --jobs $(TOP_RUN_JOBS) --binary $(TOP_BINARY) --logs $(TOP_BUILD)/logs \
	    --set release_change
