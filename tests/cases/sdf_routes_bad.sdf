(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "fce_top")
  (CELL
    (CELLTYPE "fce_top")
    (INSTANCE)
    (DELAY
      (ABSOLUTE
        (INTERCONNECT ref_clk\$tr_io/O clocks.pll_a/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT ref_clk\$tr_io/O clocks.pll_b/CLKI (4471:4779))
        (INTERCONNECT clocks.pll_a/CLKOS2 transmit.core.anchor_fall_TRELLIS_FF_Q/M (2439:2617:2796) (2439:2617:2796))
      )
    )
  )
)
