# ----------------------------------------------------------------------
# clocks.py  Per-clock targets for the out-of-context control unit run
# ----------------------------------------------------------------------
# Each target is a third above the clock: local and eth_rx 125 MHz, core
# 80 MHz, gear 140 MHz.
ctx.addClock("local_clock", 167)
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("core_clock", 107)
ctx.addClock("gear_clock_left", 187)
ctx.addClock("gear_clock_right", 187)
