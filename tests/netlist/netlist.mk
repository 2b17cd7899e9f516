# ============================================================================
# netlist.mk  Top-level testbench on the synthesized netlist
# ============================================================================

NETLIST_BUILD     ?= build/netlist
NETLIST_JOBS      ?= 3
NETLIST_LIMIT     ?= 1800
NETLIST_JSON      := $(NETLIST_BUILD)/synth/fce_top.json
NETLIST_VERILOG   := $(NETLIST_BUILD)/fce_top_netlist.v
NETLIST_OBJ       := $(NETLIST_BUILD)/obj
NETLIST_BINARY    := $(NETLIST_OBJ)/tb_netlist
NETLIST_LOGS      := $(NETLIST_BUILD)/logs

# Cells that yosys has only as black boxes or parameter stubs
NETLIST_CELLS     := $(sort $(wildcard tests/netlist/cells/*.sv))

# The switch_short case of the ci set and the bad_expected_value case of
# the selftest set, which must fail with exactly one mismatch
NETLIST_CASE      ?= +test=switch +tail_updates=3
NETLIST_BAD_CASE  := +test=switch +run_samples=300 +corrupt_expected=40
NETLIST_BAD_TEXT  := output 0: 1 mismatches

NETLIST_FLAGS     := --binary --timing --timescale 1ps/1ps --top-module tb_top \
                     +define+NETLIST -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
                     --build-jobs $(NETLIST_JOBS) \
                     -CFLAGS "-std=c++17 -O1 -I$(abspath model) -I$(abspath tests/common)" \
                     --Mdir $(NETLIST_OBJ) -o tb_netlist

.PHONY: netlist-smoke netlist-build

# ----------------------------------------------------------------------------
# Synthesis and netlist
# ----------------------------------------------------------------------------

# Same script as the synth target, into this folder
$(NETLIST_JSON): $(RTL_SRC) $(TABLES) flow/synth.sh
	$(PYTHON) tools/stage.py $(NETLIST_BUILD)/synth/stamp --in $(RTL_SRC) $(TABLES) flow/synth.sh --out $@ -- \
	  bash flow/synth.sh $(NETLIST_BUILD)/synth $(RTL_SRC)

# The bidirectional bridge pins are left as $_TBUF_ cells, which write_verilog
# prints as instances, so they are mapped to a conditional assign first.
$(NETLIST_VERILOG): $(NETLIST_JSON) tests/netlist/netlist.mk
	yosys -q -l $(NETLIST_BUILD)/write.log -p "read_json $(NETLIST_JSON); \
	  techmap -map +/simcells.v t:\$$_TBUF_; opt_clean; \
	  tee -q -o $(NETLIST_BUILD)/cells.txt stat; write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Testbench build
# ----------------------------------------------------------------------------

# The testbench's switch check reads the design's constants
NETLIST_PACKAGES := rtl/common/fce_pkg.sv

# Cell models are read from the yosys install. cells_sim.v itself is not
# read, because its DP16KD is a stub without contents, so the files that it
# includes are named instead.
$(NETLIST_BINARY): $(NETLIST_VERILOG) $(NETLIST_CELLS) $(TOP_PRIMS) $(NETLIST_PACKAGES) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_CPP) \
                   $(TOP_HEADERS) model/fce_model.h tests/top/compile.sh tests/netlist/netlist.mk
	mkdir -p $(NETLIST_OBJ)
	library=$$(yosys-config --datdir)/ecp5 && \
	  test -f $$library/common_sim.vh && test -f $$library/ccu2c_sim.vh && \
	  OBJCACHE=$(abspath tests/top/compile.sh) verilator $(NETLIST_FLAGS) +incdir+$$library $$library/common_sim.vh $$library/ccu2c_sim.vh \
	    $(NETLIST_CELLS) $(TOP_PRIMS) $(NETLIST_VERILOG) $(NETLIST_PACKAGES) $(TOP_BENCH) $(abspath $(TOP_CPP)) \
	    > $(NETLIST_BUILD)/verilator.log 2>&1 || (tail -40 $(NETLIST_BUILD)/verilator.log; exit 1)
	bash tests/top/compile.sh --main-process $(NETLIST_OBJ)

netlist-build: $(NETLIST_BINARY)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The pass run must end in a pass line with a zero exit after comparing
# samples on all four outputs, and the planted fault must be reported with
# exactly its own message.
netlist-smoke: $(NETLIST_BINARY)
	mkdir -p $(NETLIST_LOGS)
	status=0; timeout $(NETLIST_LIMIT) $(NETLIST_BINARY) +case=netlist_switch $(NETLIST_CASE) \
	  > $(NETLIST_LOGS)/switch.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|input [0-9]: offset|transmit pins|epoch [0-9] output [0-9]: [0-9]+ samples|RESULT)" \
	  $(NETLIST_LOGS)/switch.log | head -40; \
	test $$status -eq 0 && grep -q "^RESULT switch: PASS" $(NETLIST_LOGS)/switch.log && \
	  test $$(grep -cE "^epoch 0 output [0-3]: [1-9][0-9]* samples compared" $(NETLIST_LOGS)/switch.log) -eq 4
	status=0; timeout $(NETLIST_LIMIT) $(NETLIST_BINARY) +case=netlist_bad_expected $(NETLIST_BAD_CASE) \
	  > $(NETLIST_LOGS)/bad_expected.log 2>&1 || status=$$?; \
	test $$status -ne 0 && test $$status -ne 124 && \
	  grep -q "^RESULT switch: FAIL" $(NETLIST_LOGS)/bad_expected.log && \
	  grep "^FAIL: .*$(NETLIST_BAD_TEXT)" $(NETLIST_LOGS)/bad_expected.log
	@echo "netlist-smoke: pass run passed, planted fault reported"
