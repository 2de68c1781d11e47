// ----------------------------------------------------------------------
// crossing_pll.sv  Edge and core clocks from the crossing clock
// ----------------------------------------------------------------------
module crossing_pll (
  input  logic xclk,
  input  logic reset,
  output logic edge_clock,
  output logic core_clock,
  output logic locked
);

  // 40 MHz reference, VCO 560 MHz, CLKOP 280 MHz edge, CLKOS 80 MHz core.
  // CLKOS has the same coarse phase as CLKOP, so a core edge falls on
  // every second edge-clock edge and on every crossing-clock edge.
  logic clkop;

  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (7),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (7),
    .CLKOS_CPHASE    (1),
    .CLKOS_FPHASE    (0)
  ) pll (
    .CLKI         (xclk),
    .CLKFB        (clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clkop),
    .CLKOS        (core_clock),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign edge_clock = clkop;

endmodule
