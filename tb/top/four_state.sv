// ----------------------------------------------------------------------
// four_state.sv  Unknown-value check of tsf_top outputs after reset
// ----------------------------------------------------------------------
`timescale 1ps / 1fs

module four_state;

  localparam real CROSSING_PS     = 25000.0;
  localparam real BIT_PS          = CROSSING_PS / 14.0;
  localparam int  ORBIT_CROSSINGS = 3584;
  localparam int  FIRST_CROSSING  = ORBIT_CROSSINGS - 1500;
  localparam int  LAST_CROSSING   = ORBIT_CROSSINGS + 400;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  logic xclk_in    = 1'b0;
  logic osc_25m    = 1'b0;
  logic rgmii_rxc  = 1'b0;

  initial begin
    #(2000.0);
    repeat (LAST_CROSSING - FIRST_CROSSING) begin
      xclk_in = 1'b1;
      #(CROSSING_PS / 2.0);
      xclk_in = 1'b0;
      #(CROSSING_PS / 2.0);
    end
  end

  initial begin
    #3300;
    forever #20000 osc_25m = ~osc_25m;
  end

  initial begin
    #1100;
    forever #4000 rgmii_rxc = ~rgmii_rxc;
  end

  // ------------------------------------------------------------------
  // Lanes: idle words with framing, BC0 on the fast-command lane
  // ------------------------------------------------------------------
  logic [23:0] lane_in = '0;
  logic        fcmd_in = 1'b0;

  function automatic logic [13:0] line_word(input int crossing, input bit command);
    logic [11:0] payload;
    logic        framing;
    int          window;
    window  = crossing / 8;
    payload = (command && crossing % ORBIT_CROSSINGS == 0) ? 12'hC00 : 12'h2AA;
    case (crossing % 8)
      0, 1, 2, 3: framing = 1'b1;
      4:          framing = 1'b0;
      5:          framing = window[2];
      6:          framing = window[1];
      default:    framing = window[0];
    endcase
    return {framing, payload, ^{framing, payload}};
  endfunction

  for (genvar lane = 0; lane < 25; lane++) begin : source
    initial begin
      logic [13:0] word;
      #(2000.0 + (lane % 5) * BIT_PS);
      for (int crossing = FIRST_CROSSING; crossing < LAST_CROSSING; crossing++) begin
        word = line_word(crossing, lane == 24);
        for (int b = 13; b >= 0; b--) begin
          if (lane == 24)
            fcmd_in = word[b];
          else
            lane_in[lane] = word[b];
          #(BIT_PS);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------
  wire [7:0] trig_out;
  wire [3:0] ro_out;
  wire       rgmii_txc, rgmii_tx_ctl, mdc, phy_resetn;
  wire [3:0] rgmii_txd, led;
  wire       flash_csn, flash_mosi, flash_wpn, flash_holdn, programn_out;
  wire       mdio;

  tsf_top #(
    .RELOCK_WAIT (16)
  ) dut (
    .lane_in      (lane_in),
    .fcmd_in      (fcmd_in),
    .xclk_in      (xclk_in),
    .trig_out     (trig_out),
    .ro_out       (ro_out),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (1'b0),
    .rgmii_rxd    (4'd0),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_resetn   (phy_resetn),
    .phy_intn     (1'b1),
    .osc_25m      (osc_25m),
    .flash_csn    (flash_csn),
    .flash_mosi   (flash_mosi),
    .flash_miso   (1'b1),
    .flash_wpn    (flash_wpn),
    .flash_holdn  (flash_holdn),
    .programn_out (programn_out),
    .geo_addr     (5'd5),
    .led          (led)
  );

  // ------------------------------------------------------------------
  // Reset releases
  // ------------------------------------------------------------------
  // A group is armed once its reset has been seen asserted and then
  // released, so a reset that never leaves X arms nothing and fails.
  logic local_armed = 1'b0, left_armed = 1'b0, right_armed = 1'b0;
  logic local_seen  = 1'b0, left_seen  = 1'b0, right_seen  = 1'b0;

  always @(dut.local_reset) begin
    if (dut.local_reset === 1'b1) local_seen = 1'b1;
    if (dut.local_reset === 1'b0 && local_seen && !local_armed) begin
      local_armed = 1'b1;
      $display("four-state: local reset released at %0.1f ns", $realtime / 1000.0);
    end
  end

  always @(dut.gear_reset_left) begin
    if (dut.gear_reset_left === 1'b1) left_seen = 1'b1;
    if (dut.gear_reset_left === 1'b0 && left_seen && !left_armed) begin
      left_armed = 1'b1;
      $display("four-state: left gear reset released at %0.1f ns", $realtime / 1000.0);
    end
  end

  always @(dut.gear_reset_right) begin
    if (dut.gear_reset_right === 1'b1) right_seen = 1'b1;
    if (dut.gear_reset_right === 1'b0 && right_seen && !right_armed) begin
      right_armed = 1'b1;
      $display("four-state: right gear reset released at %0.1f ns", $realtime / 1000.0);
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------
  // Control outputs reset, select, enable or clock a device on the board,
  // or reconfigure the FPGA: phy_resetn, flash_csn, flash_wpn, flash_holdn,
  // programn_out, mdc, rgmii_txc, rgmii_tx_ctl and led. The data outputs
  // rgmii_txd, flash_mosi, trig_out and ro_out are held to the same rule.
  // mdio is an open-drain line that the design releases and the board
  // pulls up, so Z is allowed there and only X is an error.
  int    errors = 0;
  string reported [$];

  // The first unknown of every output is printed, and ten in all after that.
  function automatic bit first_report(input string name);
    foreach (reported[index])
      if (reported[index] == name)
        return 1'b0;
    reported.push_back(name);
    return 1'b1;
  endfunction

  task automatic check(input string name, input logic [7:0] value, input logic armed);
    if (armed && ^value === 1'bx) begin
      errors++;
      if (first_report(name) || errors <= 10)
        $display("four-state: %s is %b at %0.1f ns", name, value, $realtime / 1000.0);
    end
  endtask

  always @(phy_resetn, flash_csn, flash_wpn, flash_holdn, programn_out, mdc, rgmii_txc, rgmii_tx_ctl, led,
           rgmii_txd, flash_mosi, local_armed) begin
    check("phy_resetn",   8'(phy_resetn),   local_armed);
    check("flash_csn",    8'(flash_csn),    local_armed);
    check("flash_wpn",    8'(flash_wpn),    local_armed);
    check("flash_holdn",  8'(flash_holdn),  local_armed);
    check("programn_out", 8'(programn_out), local_armed);
    check("mdc",          8'(mdc),          local_armed);
    check("rgmii_txc",    8'(rgmii_txc),    local_armed);
    check("rgmii_tx_ctl", 8'(rgmii_tx_ctl), local_armed);
    check("led",          8'(led),          local_armed);
    check("rgmii_txd",    8'(rgmii_txd),    local_armed);
    check("flash_mosi",   8'(flash_mosi),   local_armed);
  end

  always @(mdio, local_armed)
    if (local_armed && mdio === 1'bx) begin
      errors++;
      if (first_report("mdio") || errors <= 10)
        $display("four-state: mdio is x at %0.1f ns", $realtime / 1000.0);
    end

  always @(trig_out[3:0], ro_out[1:0], left_armed) begin
    check("trig_out[3:0]", 8'(trig_out[3:0]), left_armed);
    check("ro_out[1:0]",   8'(ro_out[1:0]),   left_armed);
  end

  always @(trig_out[7:4], ro_out[3:2], right_armed) begin
    check("trig_out[7:4]", 8'(trig_out[7:4]), right_armed);
    check("ro_out[3:2]",   8'(ro_out[3:2]),   right_armed);
  end

  // The self-test drives phy_resetn and then mdio unknown for 100 ns each
  // after the local reset has been released.
  initial
    if ($test$plusargs("inject")) begin
      wait (local_armed);
      #(1_000_000);
      force dut.phy_resetn = 1'bx;
      #(100_000);
      release dut.phy_resetn;
      force mdio = 1'bx;
      #(100_000);
      release mdio;
      verdict();
    end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------
  task automatic verdict;
    if (!local_armed || !left_armed || !right_armed)
      $display("four-state: reset release not seen (local %0d, left %0d, right %0d)", local_armed, left_armed,
               right_armed);
    if (dut.count_valid_right !== 1'b1)
      $display("four-state: crossing count not loaded by the end of the run");
    if (errors == 0 && local_armed && left_armed && right_armed && dut.count_valid_right === 1'b1)
      $display("four-state PASS");
    else
      $display("four-state FAIL, %0d unknown values", errors);
    $finish;
  endtask

  initial begin
    #(2000.0 + (LAST_CROSSING - FIRST_CROSSING) * CROSSING_PS);
    verdict();
  end

endmodule
