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
        (INTERCONNECT ref_clk\$tr_io/O clocks.pll_b/CLKI (4580:4865:5150) (4580:4865:5150))
        (INTERCONNECT clocks.pll_a/CLKOS2 transmit.core.anchor_rise_TRELLIS_FF_Q/M (2870:3020:3170) (2870:3020:3170))
        (INTERCONNECT clocks.pll_a/CLKOS2 transmit.core.anchor_fall_TRELLIS_FF_Q/M (3010:3165:3320) (3010:3165:3320))
        (INTERCONNECT clocks.pll_b/CLKOS control.timing.anchor_sync.stage_TRELLIS_FF_Q/M (3024:3170:3319) (3024:3170:3319))
      )
    )
  )
)
