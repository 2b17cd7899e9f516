# ============================================================================
# link.mk  Link unit checks: lint, models, testbench, placement, timing
# ============================================================================

LINK_BUILD := $(BUILD)/link

.PHONY: link-unit link-unit-full link-lint link-prims link-sim link-selftest link-place link-ooc

link-unit: link-lint link-prims link-sim link-selftest

# Every phase with the lane training, whatever subset the environment names
LINK_ALL_PHASES := 0 250 500 750 1000 1250 1500 1750 2000 2250

link-unit-full:
	$(MAKE) --no-print-directory link-unit LINK_PHASES="$(LINK_ALL_PHASES)" LINK_TRAINING_PHASES="$(LINK_ALL_PHASES)"

link-lint:
	bash tests/unit/link/lint.sh

link-prims:
	bash tests/unit/link/prims.sh $(LINK_BUILD)/prims

link-sim:
	bash tests/unit/link/sim.sh $(LINK_BUILD)/sim

# Each check must fail on a planted fault
link-selftest:
	bash tests/unit/link/lint.sh --self-test
	bash tests/unit/link/sim.sh --self-test $(LINK_BUILD)/selftest

# Outside CI: full placement with the pin plan, and out-of-context timing
link-place:
	bash tests/unit/link/place.sh $(LINK_BUILD)/place

link-ooc:
	bash runs/ooc_link/run.sh $(LINK_BUILD)/ooc
