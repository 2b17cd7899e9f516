# ============================================================================
# clocks.py  Clock targets for the out-of-context link runs
# ============================================================================

# Word clocks at 133 MHz and the datapath at 167 MHz, a third above their
# 100 MHz and 125 MHz targets. Given here rather than in an LPF, because an
# LPF without a LOCATE for every port is refused unless the unconstrained
# pins are waived, and the out-of-context tops have no pins.
ctx.addClock("word_clk", 133)
ctx.addClock("dp_clk", 167)
