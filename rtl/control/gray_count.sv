// ----------------------------------------------------------------------
// gray_count.sv  Free-running Gray count of a measured clock
// ----------------------------------------------------------------------
module gray_count (
  input  logic       clock,
  output logic [3:0] gray
);

  // No reset, because the clock may be exactly what is missing. The
  // count only has to move.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] binary = '0;
  logic [3:0] gray_q = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] next_binary;

  assign next_binary = binary + 4'd1;

  always_ff @(posedge clock) begin
    binary <= next_binary;
    gray_q <= next_binary ^ (next_binary >> 1);
  end

  assign gray = gray_q;

endmodule
