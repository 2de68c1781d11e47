// ----------------------------------------------------------------------
// rgmii_tx.sv  Bytes to RGMII transmit pins
// ----------------------------------------------------------------------
module rgmii_tx (
  input  logic       clock,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // The PHY is assumed to add the transmit clock delay (its strap
  // setting), so the clock leaves in phase with the data, through the
  // same kind of output register.
  logic       valid_q;
  logic [7:0] data_q;

  always_ff @(posedge clock) begin
    valid_q <= tx_valid;
    data_q  <= tx_data;
  end

  ODDRX1F clock_ddr (
    .SCLK (clock),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  ODDRX1F control_ddr (
    .SCLK (clock),
    .RST  (1'b0),
    .D0   (valid_q),
    .D1   (valid_q),
    .Q    (rgmii_tx_ctl)
  );

  for (genvar pin = 0; pin < 4; pin++) begin : data_ddr
    ODDRX1F ddr (
      .SCLK (clock),
      .RST  (1'b0),
      .D0   (data_q[pin]),
      .D1   (data_q[pin + 4]),
      .Q    (rgmii_txd[pin])
    );
  end

endmodule
