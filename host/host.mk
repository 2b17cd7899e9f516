# ============================================================================
# host.mk  Host package install, register map check and tests
# ============================================================================

HOST_BUILD     ?= $(BUILD)/host
HOST_JOBS      ?= 3

.PHONY: host-install check-regmap host-test host-sim host-guide host-anchor

# pip may refuse a system interpreter that its distribution manages, which
# the variable overrides for this one package and its dependencies
host-install:
	PIP_BREAK_SYSTEM_PACKAGES=1 $(PYTHON) -m pip install --quiet ./host
	$(PYTHON) -c "import wobbegong, pyftdi"

# The RTL's addresses, the interface tables and the package's map must
# agree, and the check must report an address moved in the RTL, one moved
# in the interface and a CONTROL bit moved in the interface
check-regmap:
	mkdir -p $(HOST_BUILD)
	$(PYTHON) tools/check_regmap.py --complete
	! $(PYTHON) tools/check_regmap.py --rtl tests/cases/regmap_moved.sv > $(HOST_BUILD)/regmap_moved_rtl.txt
	grep -q "TX_SLIPS: RTL 0x002A (tests/cases/regmap_moved.sv:17), interface 0x0021" $(HOST_BUILD)/regmap_moved_rtl.txt
	sed 's/^0x0021         TX_SLIPS/0x002B         TX_SLIPS/' doc/interface.rst > $(HOST_BUILD)/interface_moved.rst
	! $(PYTHON) tools/check_regmap.py --interface $(HOST_BUILD)/interface_moved.rst > $(HOST_BUILD)/regmap_moved_interface.txt
	grep -q "TX_SLIPS: interface 0x002B RO, package 0x0021 RO" $(HOST_BUILD)/regmap_moved_interface.txt
	sed 's/SWITCH_AT. Bit 3 KEEP:/SWITCH_AT. Bit 5 KEEP:/' doc/interface.rst > $(HOST_BUILD)/interface_keep.rst
	! $(PYTHON) tools/check_regmap.py --interface $(HOST_BUILD)/interface_keep.rst > $(HOST_BUILD)/regmap_keep.txt
	grep -q "CONTROL.KEEP: interface bit 5, package bits 3:3" $(HOST_BUILD)/regmap_keep.txt

host-test:
	PYTHONPATH=host $(PYTHON) -m unittest discover -s host/tests

# Commands of the user guide against the simulated top level, those that
# need no trained link in CI and every one in the release. The runner must
# fail a command whose output differs from the one shown and one that fails.
host-sim: host-install $(TOP_BINARY)
	mkdir -p $(HOST_BUILD)
	! $(PYTHON) host/tests/run_guide.py --binary $(TOP_BINARY) --work $(HOST_BUILD)/guide_bad \
	  --guide tests/cases/user_guide_bad.rst > $(HOST_BUILD)/guide_bad.txt
	grep -q "no output line like 'profile example.profile taken from elsewhere'" $(HOST_BUILD)/guide_bad.txt
	grep -q "^0 passed, 2 failed" $(HOST_BUILD)/guide_bad.txt
	$(PYTHON) host/tests/run_guide.py --binary $(TOP_BINARY) --work $(HOST_BUILD)/guide --set ci --jobs $(HOST_JOBS)

host-guide: host-install $(TOP_BINARY)
	$(PYTHON) host/tests/run_guide.py --binary $(TOP_BINARY) --work $(HOST_BUILD)/guide_release --set release \
	  --jobs $(HOST_JOBS)

# Bring-up with the transmit anchor in the keep-out, in device time and with
# the planted host-time waits, which must miss it, and the restore of the
# stored and of no calibration, about 3 minutes
host-anchor: $(TOP_BINARY)
	$(PYTHON) host/tests/sim_anchor.py --binary $(TOP_BINARY) --work $(HOST_BUILD)/anchor
