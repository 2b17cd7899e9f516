# ============================================================================
# Makefile  Lint and smoke simulation of the datapath control
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/dp_control

COMMON := $(ROOT)/rtl/common/fce_pkg.sv \
          $(ROOT)/rtl/common/cdc_sync.sv \
          $(ROOT)/rtl/common/toggle_rx.sv \
          $(ROOT)/rtl/common/reset_sync.sv
DP     := $(ROOT)/rtl/dp/dp_timing.sv \
          $(ROOT)/rtl/dp/switch_ctrl.sv \
          $(ROOT)/rtl/dp/param_regs.sv \
          $(ROOT)/rtl/dp/coef_interp.sv \
          $(ROOT)/rtl/dp/dp_control.sv

# Power-up-only flops carry declaration initial values by convention
LINT_FLAGS := -Wall -Wno-PROCASSINIT

.PHONY: all lint sim sim_timed four_state mutants clean

all: lint sim sim_timed four_state

lint:
	verilator --lint-only $(LINT_FLAGS) --top-module dp_control $(COMMON) $(DP)

sim: $(BUILD)/sim/Vtb_dp_control
	$(BUILD)/sim/Vtb_dp_control

$(BUILD)/sim/Vtb_dp_control: tb_dp_control.sv $(COMMON) $(DP)
	verilator --binary --timing --timescale 1ns/1ps -Wno-PROCASSINIT -O2 \
	  --top-module tb_dp_control -Mdir $(BUILD)/sim -o Vtb_dp_control \
	  $(COMMON) $(DP) tb_dp_control.sv

sim_timed: $(BUILD)/timed/Vtb_switch_timed
	$(BUILD)/timed/Vtb_switch_timed

# The decision checks of the top-level testbench are bound in as well
$(BUILD)/timed/Vtb_switch_timed: tb_switch_timed.sv $(COMMON) $(DP) $(ROOT)/tests/top/tb_switch_check.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-PROCASSINIT -O2 +define+TB_RTL_PROBES \
	  --top-module tb_switch_timed -Mdir $(BUILD)/timed -o Vtb_switch_timed \
	  $(COMMON) $(DP) $(ROOT)/tests/top/tb_switch_check.sv tb_switch_timed.sv

four_state: $(BUILD)/four_state/tb.vvp
	vvp -n $(BUILD)/four_state/tb.vvp

$(BUILD)/four_state/tb.vvp: tb_dp_control_x.sv $(COMMON) $(DP)
	mkdir -p $(BUILD)/four_state
	iverilog -g2012 -o $@ -s tb_dp_control_x $(COMMON) $(DP) tb_dp_control_x.sv

mutants:
	./mutants.sh

clean:
	rm -rf $(BUILD)/sim $(BUILD)/timed $(BUILD)/four_state $(BUILD)/mutants
