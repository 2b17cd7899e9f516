# ============================================================================
# Makefile  Host domain lint, unit test and out-of-context timing
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/host
RTL     := $(ROOT)/rtl/common/cdc_sync.sv $(ROOT)/rtl/common/reset_sync.sv \
           $(ROOT)/rtl/common/toggle_rx.sv $(ROOT)/rtl/common/status_snapshot.sv \
           $(ROOT)/rtl/host/usb_bridge.sv $(ROOT)/rtl/host/cmd_parser.sv \
           $(ROOT)/rtl/host/host_regs.sv $(ROOT)/rtl/host/profile_mem.sv \
           $(ROOT)/rtl/host/los_mem.sv $(ROOT)/rtl/clocking/phase_step.sv \
           $(ROOT)/rtl/host/host_top.sv
TB      := ft_fifo_model.sv tb_host_top.sv
SEEDS   := 1 2 3 4 5

# Power-up-only flops carry declaration initial values by design
VFLAGS  := -Wall -Wno-PROCASSINIT

.PHONY: all lint sim sim-nostall sim-limit ooc clean

all: lint sim sim-limit

lint:
	verilator --lint-only $(VFLAGS) --top-module host_top $(RTL)

$(BUILD)/sim/Vtb_host_top: $(RTL) $(TB)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_host_top -Mdir $(BUILD)/sim $(RTL) $(TB) > $(BUILD)/sim/build.log

sim: $(BUILD)/sim/Vtb_host_top
	@set -e; for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(BUILD)/sim/Vtb_host_top +verilator+seed+$$seed +short > $(BUILD)/sim/seed$$seed.log 2>&1 \
	    || { tail -30 $(BUILD)/sim/seed$$seed.log; exit 1; }; \
	  grep -E '^(PASS|worst|bytes)' $(BUILD)/sim/seed$$seed.log; \
	done

sim-nostall: $(BUILD)/sim/Vtb_host_top
	$(BUILD)/sim/Vtb_host_top +nostall +short > $(BUILD)/sim/nostall.log 2>&1 \
	  || { tail -30 $(BUILD)/sim/nostall.log; exit 1; }
	@grep -E '^(PASS|worst|bytes)' $(BUILD)/sim/nostall.log

# Commands cut at every byte position at the default idle limit, about ten
# minutes
sim-limit: $(BUILD)/sim/Vtb_host_top
	$(BUILD)/sim/Vtb_host_top +verilator+seed+1 > $(BUILD)/sim/limit.log 2>&1 \
	  || { tail -30 $(BUILD)/sim/limit.log; exit 1; }
	@grep -E '^(PASS|worst|bytes)' $(BUILD)/sim/limit.log

ooc:
	$(ROOT)/runs/ooc_host/run.sh $(BUILD)/ooc

clean:
	rm -rf $(BUILD)/sim $(BUILD)/ooc
