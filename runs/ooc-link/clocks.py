# ----------------------------------------------------------------------
# clocks.py  Per-clock targets for the out-of-context receiver run
# ----------------------------------------------------------------------
# Each target is a third above the clock: gear 140 MHz, core 80 MHz.
ctx.addClock("gear_clk", 187)
ctx.addClock("core_clk", 107)
