# ============================================================================
# fourstate.mk  Four-state Icarus run of the top level after reset
# ============================================================================

FOURSTATE_BUILD ?= $(BUILD)/fourstate
FOURSTATE_KEEP  ?= --configuration
FOURSTATE_ARGS  ?= +settle_ps=2000000 +run_ps=20000000

.PHONY: fourstate

# The RTL is read as in synthesis but without SYNTHESIS defined, so the
# multipliers and bridge input delays take their behavioural branches as in
# the top-level testbench. Multiplexers are expanded so that an unknown select
# gives an unknown result.
$(FOURSTATE_BUILD)/fce_top.il: $(RTL_SRC) $(TABLES) tests/fourstate/fourstate.mk
	mkdir -p $(FOURSTATE_BUILD)
	yosys -q -l $(FOURSTATE_BUILD)/yosys.log -p "read_slang -U SYNTHESIS -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(RTL_SRC) --top fce_top; hierarchy -top fce_top; proc; memory_collect; pmuxtree; bwmuxmap; write_rtlil $@"

# The netlist starts as the device does after configuration, with the RTL's
# initial values and every other flop and RAM word at zero. An empty
# FOURSTATE_KEEP drops them all, and --keep-registers or --keep-rams keeps
# only the RTL's. Use another FOURSTATE_BUILD for these, because a change of
# FOURSTATE_KEEP does not rebuild the netlist.
$(FOURSTATE_BUILD)/fce_top_x.v: $(FOURSTATE_BUILD)/fce_top.il tests/fourstate/drop_init.py
	$(PYTHON) tests/fourstate/drop_init.py $(FOURSTATE_KEEP) $< $(FOURSTATE_BUILD)/fce_top_x.il | tee $(FOURSTATE_BUILD)/drop_init.txt
	yosys -q -p "read_rtlil $(FOURSTATE_BUILD)/fce_top_x.il; write_verilog -noattr $@"

# Bad input for the check, with every initial value dropped
$(FOURSTATE_BUILD)/dropped/fce_top_x.v: $(FOURSTATE_BUILD)/fce_top.il tests/fourstate/drop_init.py
	mkdir -p $(@D)
	$(PYTHON) tests/fourstate/drop_init.py $< $(@D)/fce_top_x.il > $(@D)/drop_init.txt
	yosys -q -p "read_rtlil $(@D)/fce_top_x.il; write_verilog -noattr $@"

$(FOURSTATE_BUILD)/tb.vvp $(FOURSTATE_BUILD)/dropped/tb.vvp: %/tb.vvp: %/fce_top_x.v $(SIM_PRIMS) sim/prims/random_stream.svh tests/fourstate/tb_fourstate.sv
	iverilog -g2012 -o $@ -s tb_fourstate $(filter-out %.svh,$^) > $(@D)/iverilog.log 2>&1 || \
	  (tail -20 $(@D)/iverilog.log; exit 1)

# The run without the host power-up on the netlist without initial values
# must report unknown bridge pins, then the normal run must pass
fourstate: $(FOURSTATE_BUILD)/tb.vvp $(FOURSTATE_BUILD)/dropped/tb.vvp
	vvp -n $(FOURSTATE_BUILD)/dropped/tb.vvp $(FOURSTATE_ARGS) +skip_power_up > $(FOURSTATE_BUILD)/skip_power_up.log 2>&1 || true
	grep -q "^FAIL tb_fourstate" $(FOURSTATE_BUILD)/skip_power_up.log
	grep -q "unknown bridge control" $(FOURSTATE_BUILD)/skip_power_up.log
	@echo "skip_power_up: failed as expected"
	vvp -n $(FOURSTATE_BUILD)/tb.vvp $(FOURSTATE_ARGS) > $(FOURSTATE_BUILD)/run.log 2>&1 || true
	grep -v "no SCLK edge" $(FOURSTATE_BUILD)/run.log | tail -n 8
	grep -q "^PASS tb_fourstate" $(FOURSTATE_BUILD)/run.log
