// ----------------------------------------------------------------------
// rgmii_rx.sv  RGMII receive pins to bytes
// ----------------------------------------------------------------------
module rgmii_rx (
  input  logic       rx_clock,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       byte_valid,
  output logic       byte_error,
  output logic [7:0] byte_data
);

  // The PHY is assumed to delay rgmii_rxc internally (its strap setting),
  // so data is centred on both clock edges and is sampled without a delay
  // of its own. Q0 holds the rising-edge sample (low nibble, RX_DV) and Q1
  // the falling-edge sample that follows it (high nibble, RX_DV xor RX_ER).
  logic [4:0] rx_pins;
  logic [4:0] rise, fall;

  assign rx_pins = {rx_ctl, rxd};

  for (genvar pin = 0; pin < 5; pin++) begin : input_ddr
    IDDRX1F ddr (
      .D    (rx_pins[pin]),
      .SCLK (rx_clock),
      .RST  (1'b0),
      .Q0   (rise[pin]),
      .Q1   (fall[pin])
    );
  end

  always_ff @(posedge rx_clock) begin
    byte_valid <= rise[4];
    byte_error <= rise[4] ^ fall[4];
    byte_data  <= {fall[3:0], rise[3:0]};
  end

endmodule
