(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "fce_top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "fce_top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT ref_clk\$tr_io/O clocks.pll_a/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT ref_clk\$tr_io/O clocks.pll_b/CLKI (12600:12800:13000) (12600:12800:13000))
        (INTERCONNECT clocks.pll_a/CLKOS2 transmit.core.anchor_rise_TRELLIS_FF_Q/M (4500:4560:4620) (4500:4560:4620))
        (INTERCONNECT clocks.pll_a/CLKOS2 transmit.core.anchor_fall_TRELLIS_FF_Q/M (4580:4640:4700) (4580:4640:4700))
        (INTERCONNECT clocks.pll_b/CLKOS control.timing.anchor_sync.stage_TRELLIS_FF_Q/M (7800:7900:8000) (7800:7900:8000))
      )
    )
  )
)
