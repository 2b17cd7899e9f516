# ============================================================================
# Makefile  Lint and smoke simulation of the coefficient domain
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/coef

COMMON := $(ROOT)/rtl/common/fce_pkg.sv \
          $(ROOT)/rtl/common/cdc_sync.sv \
          $(ROOT)/rtl/common/toggle_rx.sv
COEF   := $(ROOT)/rtl/coef/coef_ram.sv \
          $(ROOT)/rtl/coef/cs_unit.sv \
          $(ROOT)/rtl/coef/osc_lane.sv \
          $(ROOT)/rtl/coef/doppler_engine.sv \
          $(ROOT)/rtl/coef/osc_prep.sv \
          $(ROOT)/rtl/coef/corr_product.sv \
          $(ROOT)/rtl/dp/mult18.sv \
          $(ROOT)/rtl/coef/los_unit.sv \
          $(ROOT)/rtl/coef/coef_seq.sv \
          $(ROOT)/rtl/coef/coef_top.sv
MODEL  := $(ROOT)/model/fce_model.cpp

# Power-up-only flops carry declaration initial values by convention
LINT_FLAGS := -Wall -Wno-PROCASSINIT

.PHONY: all lint sim keep cs clean

all: lint cs sim keep

lint:
	verilator --lint-only $(LINT_FLAGS) --top-module coef_top $(COMMON) $(COEF)

# Tables are read relative to the repository root
sim: $(BUILD)/tb/Vcoef_top
	cd $(ROOT) && $(BUILD)/tb/Vcoef_top --tables=rtl/tables

$(BUILD)/tb/Vcoef_top: tb_coef_top.cpp $(COMMON) $(COEF) $(MODEL) $(ROOT)/model/fce_model.h
	mkdir -p $(BUILD)/tb
	verilator --cc --exe --build -j 8 -O2 -Wno-PROCASSINIT --top-module coef_top \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model" -Mdir $(BUILD)/tb -o Vcoef_top \
	  $(COMMON) $(COEF) $(abspath tb_coef_top.cpp) $(MODEL)

keep: $(BUILD)/keep/Vcoef_top
	cd $(ROOT) && $(BUILD)/keep/Vcoef_top

$(BUILD)/keep/Vcoef_top: tb_coef_keep.cpp $(COMMON) $(COEF) $(MODEL) $(ROOT)/model/fce_model.h
	mkdir -p $(BUILD)/keep
	verilator --cc --exe --build -j 8 -O2 -Wno-PROCASSINIT --top-module coef_top \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model" -Mdir $(BUILD)/keep -o Vcoef_top \
	  $(COMMON) $(COEF) $(abspath tb_coef_keep.cpp) $(MODEL)

cs: $(BUILD)/cs/Vcs_unit
	cd $(ROOT) && $(BUILD)/cs/Vcs_unit --tables=rtl/tables

$(BUILD)/cs/Vcs_unit: tb_cs_unit.cpp $(ROOT)/rtl/coef/cs_unit.sv $(MODEL) $(ROOT)/model/fce_model.h
	mkdir -p $(BUILD)/cs
	verilator --cc --exe --build -j 8 -O2 --top-module cs_unit \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model" -Mdir $(BUILD)/cs -o Vcs_unit \
	  $(ROOT)/rtl/coef/cs_unit.sv $(abspath tb_cs_unit.cpp) $(MODEL)

clean:
	rm -rf $(BUILD)/tb $(BUILD)/keep $(BUILD)/cs
