# ============================================================================
# agreement.mk  Receive link state of the plain and coverage builds compared
# ============================================================================

AGREEMENT_BUILD ?= $(BUILD)/agreement
AGREEMENT_CASE  ?= +test=rx_reset +run_samples=200 +timeout_us=3000 \
                   +jitter0=100 +jitter1=100 +jitter2=100 +jitter3=100

.PHONY: build-agreement check-agreement-tool

# One case on both builds side by side, then the trained delays, slips,
# arrivals and sampling points of the two logs must be identical
build-agreement: $(TOP_BINARY) $(COVERAGE_BINARY)
	mkdir -p $(AGREEMENT_BUILD)
	rm -f $(AGREEMENT_BUILD)/plain.log $(AGREEMENT_BUILD)/coverage.log
	$(TOP_BINARY) +case=agreement $(AGREEMENT_CASE) > $(AGREEMENT_BUILD)/plain.log 2>&1 & \
	  $(COVERAGE_BINARY) +case=agreement $(AGREEMENT_CASE) \
	    +verilator+coverage+file+$(AGREEMENT_BUILD)/coverage.dat > $(AGREEMENT_BUILD)/coverage.log 2>&1; \
	  wait
	$(PYTHON) tests/top/agreement.py $(AGREEMENT_BUILD)/plain.log $(AGREEMENT_BUILD)/coverage.log \
	  | tee $(AGREEMENT_BUILD)/agreement.txt; exit $${PIPESTATUS[0]}

# The comparison must reject two logs that trained a port differently
check-agreement-tool:
	mkdir -p $(BUILD)
	! $(PYTHON) tests/top/agreement.py tests/cases/agreement_plain.log tests/cases/agreement_coverage.log \
	  > $(BUILD)/agreement_bad.txt
	grep -q "4 of 4 link lines differ between the builds" $(BUILD)/agreement_bad.txt
