// ----------------------------------------------------------------------
// presence_counter.sv  Gray-coded crossing count on the crossing clock
// ----------------------------------------------------------------------
module presence_counter (
  input  logic       xclk,
  output logic [3:0] gray
);

  // The crossing domain has no reset, because its clock is exactly what
  // may be missing. The count only has to move, so it starts from the
  // configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] binary = '0;
  logic [3:0] gray_q = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] next_binary;

  assign next_binary = binary + 4'd1;

  always_ff @(posedge xclk) begin
    binary <= next_binary;
    gray_q <= next_binary ^ (next_binary >> 1);
  end

  assign gray = gray_q;

endmodule
