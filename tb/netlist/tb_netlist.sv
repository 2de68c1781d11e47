// ----------------------------------------------------------------------
// tb_netlist.sv  Pin wrapper of the synthesized tsf_top netlist
// ----------------------------------------------------------------------
// The module takes the name and ports of the RTL wrapper, so the top-level
// bench drives it unchanged. The netlist has no internal probes, so they
// read as idle and only the pin checks of the bench apply.
module tb_top #(
  parameter int RELOCK_WAIT = 4000,
  parameter int EB_OFFSET   = 4
) (
  input  logic        xclk_in,
  input  logic        osc_25m,
  input  logic        fcmd_in,
  input  logic [23:0] lane_in,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic        phy_intn,
  input  logic        flash_miso,
  input  logic [4:0]  geo_addr,

  output logic [7:0]  trig_out,
  output logic [3:0]  ro_out,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  output logic        phy_resetn,
  output logic        flash_csn,
  output logic        flash_mosi,
  output logic        flash_wpn,
  output logic        flash_holdn,
  output logic        programn_out,
  output logic [3:0]  led,

  output logic [31:0] read_count,
  output logic [11:0] read_crossing,
  output logic        read_valid,
  output logic        read_reset,
  output logic [24:0] read_current,
  output logic [11:0] read_word [25],

  output logic [24:0] lane_locked,
  output logic [7:0]  parity_gray [25],
  output logic [7:0]  framing_gray [25],
  output logic [7:0]  losses_gray [25],

  output logic        count_valid,
  output logic [11:0] count_crossing,
  output logic        running,
  output logic [3:0]  sequence_state,
  output logic [15:0] right_retries,
  output logic [15:0] left_retries,
  output logic [15:0] late_count,
  output logic [31:0] eb_offset,
  output logic [31:0] relock_wait
);

  wire mdio;

  tsf_top dut (
    .lane_in      (lane_in),
    .fcmd_in      (fcmd_in),
    .xclk_in      (xclk_in),
    .trig_out     (trig_out),
    .ro_out       (ro_out),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_resetn   (phy_resetn),
    .phy_intn     (phy_intn),
    .osc_25m      (osc_25m),
    .flash_csn    (flash_csn),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wpn    (flash_wpn),
    .flash_holdn  (flash_holdn),
    .programn_out (programn_out),
    .geo_addr     (geo_addr),
    .led          (led)
  );

  // The synthesized values, read from the RTL defaults by the run script
  assign eb_offset   = 32'(EB_OFFSET);
  assign relock_wait = 32'(RELOCK_WAIT);

  // Idle probes
  assign read_count     = '0;
  assign read_crossing  = '0;
  assign read_valid     = 1'b0;
  assign read_reset     = 1'b1;
  assign read_current   = '0;
  assign lane_locked    = '0;
  assign count_valid    = 1'b0;
  assign count_crossing = '0;
  assign running        = 1'b0;
  assign sequence_state = '0;
  assign right_retries  = '0;
  assign left_retries   = '0;
  assign late_count     = '0;

  for (genvar lane = 0; lane < 25; lane++) begin : idle_lane
    assign read_word[lane]    = '0;
    assign parity_gray[lane]  = '0;
    assign framing_gray[lane] = '0;
    assign losses_gray[lane]  = '0;
  end

endmodule
