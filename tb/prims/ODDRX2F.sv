// ----------------------------------------------------------------------
// ODDRX2F.sv  Behavioural model of the ECP5 4-to-1 DDR output
// ----------------------------------------------------------------------
`timescale 1ps / 1fs

// The word taken on an SCLK edge leaves on the four ECLK edges that follow
// it by one to two and a half ECLK periods, D0 first.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  realtime  word_time [0:1];
  reg [3:0] word_bits [0:1];
  realtime  last_rise = -1.0;
  realtime  period    = 0.0;

  initial begin
    Q            = 1'b0;
    word_time[0] = -1.0e9;
    word_time[1] = -1.0e9;
    word_bits[0] = 4'b0;
    word_bits[1] = 4'b0;
  end

  // ----------------------------------------------------------------------
  // Words from the gear side
  // ----------------------------------------------------------------------
  always @(posedge SCLK) begin
    word_time[1] = word_time[0];
    word_bits[1] = word_bits[0];
    word_time[0] = $realtime;
    word_bits[0] = {D3, D2, D1, D0};
  end

  // ----------------------------------------------------------------------
  // Bits on the edge clock
  // ----------------------------------------------------------------------
  always @(posedge ECLK or negedge ECLK) begin : serialize
    realtime now;
    realtime age;
    integer  slot;
    integer  entry;
    now = $realtime;
    if (ECLK === 1'b1) begin
      if (last_rise >= 0.0)
        period = now - last_rise;
      last_rise = now;
    end

    // The newest word old enough to be on the line, seen from either side
    // of an SCLK edge in this same time step.
    entry = -1;
    if (period > 0.0)
      for (int i = 1; i >= 0; i--)
        if (now - word_time[i] >= period * 0.75)
          entry = i;

    if (RST === 1'b1 || entry < 0)
      Q <= 1'b0;
    else begin
      age  = now - word_time[entry] - period;
      slot = $rtoi(age / (period / 2.0) + 0.5);
      Q <= (slot >= 0 && slot < 4) ? word_bits[entry][slot] : 1'b0;
    end
  end

endmodule
