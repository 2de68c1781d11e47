// ----------------------------------------------------------------------
// gear_clock.sv  Edge clock gate and gear divider of one side
// ----------------------------------------------------------------------
module gear_clock (
  input  logic edge_in,
  input  logic stop,
  input  logic divider_reset,
  output logic edge_clock,
  output logic gear_clock
);

  ECLKSYNCB edge_gate (
    .ECLKI (edge_in),
    .STOP  (stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clock),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (gear_clock)
  );

endmodule
