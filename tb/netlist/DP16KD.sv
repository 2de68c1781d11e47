// ----------------------------------------------------------------------
// DP16KD.sv  Block RAM model for netlist simulation
// ----------------------------------------------------------------------
// Yosys ships DP16KD as a black box only. This model covers the modes
// that synth_ecp5 maps to: 36-bit pseudo dual port (port A writes, port B
// reads) and true dual port at 9 or 18 bits. Any other setting stops the
// run rather than simulate a block RAM it does not model.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ------------------------------------------------------------------
  // Bus views
  // ------------------------------------------------------------------
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;

  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;
  logic [17:0] wide_low = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? wide_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // ------------------------------------------------------------------
  // Supported settings
  // ------------------------------------------------------------------
  localparam bit WIDE      = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;
  localparam bit NARROW    = DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18);
  localparam bit ASYNC     = RESETMODE == "ASYNC";
  localparam bit INIT_ZERO = (INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 |
                              INITVAL_06 | INITVAL_07 | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B |
                              INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F | INITVAL_10 | INITVAL_11 |
                              INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
                              INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D |
                              INITVAL_1E | INITVAL_1F | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 |
                              INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 | INITVAL_28 | INITVAL_29 |
                              INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
                              INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 |
                              INITVAL_36 | INITVAL_37 | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B |
                              INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) == '0;

  initial begin
    if (!(WIDE || NARROW) || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" ||
        CSDECODE_B != "0b000" || !INIT_ZERO)
      $fatal(1, "DP16KD %m: widths %0d and %0d, REGMODE %s %s, CSDECODE %s %s or an INITVAL not modelled",
             DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, CSDECODE_A, CSDECODE_B);
  end

  // ------------------------------------------------------------------
  // Storage, 1024 rows of two 9-bit bytes
  // ------------------------------------------------------------------
  logic [17:0] memory [1024];

  initial for (int row = 0; row < 1024; row++) memory[row] = '0;

  function automatic logic [17:0] narrow_read(input logic [13:0] address);
    if (DATA_WIDTH_A == 18)
      return memory[address[13:4]];
    return {9'b0, address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0]};
  endfunction

  // ------------------------------------------------------------------
  // Port A
  // ------------------------------------------------------------------
  // In the 36-bit mode port A only writes: ADA[13:5] is the row pair and
  // ADA[3:0] enable the four bytes, DIA the low and DIB the high half.
  wire async_reset_a = ASYNC && !WIDE && RSTA;
  wire reset_a       = !WIDE && RSTA;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a)
      out_a <= '0;
    else if (!ASYNC && reset_a && CEA)
      out_a <= '0;
    else if (CEA && WIDE) begin
      if (WEA) begin
        if (address_a[0]) memory[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
        if (address_a[1]) memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
        if (address_a[2]) memory[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
        if (address_a[3]) memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
      end
    end else if (CEA) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE")
          out_a <= narrow_read(address_a);
        else if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= DATA_WIDTH_A == 18 ? data_a : {9'b0, data_a[8:0]};
        if (DATA_WIDTH_A == 18) begin
          if (address_a[0]) memory[address_a[13:4]][8:0]  <= data_a[8:0];
          if (address_a[1]) memory[address_a[13:4]][17:9] <= data_a[17:9];
        end else if (address_a[3])
          memory[address_a[13:4]][17:9] <= data_a[8:0];
        else
          memory[address_a[13:4]][8:0] <= data_a[8:0];
      end else
        out_a <= narrow_read(address_a);
    end
  end

  // ------------------------------------------------------------------
  // Port B
  // ------------------------------------------------------------------
  // In the 36-bit mode port B reads both halves, DOA the low one.
  wire async_reset_b = ASYNC && RSTB;

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || (!ASYNC && RSTB && CEB)) begin
      out_b    <= '0;
      wide_low <= '0;
    end else if (CEB && WIDE) begin
      wide_low <= memory[{address_b[13:5], 1'b0}];
      out_b <= memory[{address_b[13:5], 1'b1}];
    end else if (CEB) begin
      if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE")
          out_b <= narrow_read(address_b);
        else if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= DATA_WIDTH_B == 18 ? data_b : {9'b0, data_b[8:0]};
        if (DATA_WIDTH_B == 18) begin
          if (address_b[0]) memory[address_b[13:4]][8:0]  <= data_b[8:0];
          if (address_b[1]) memory[address_b[13:4]][17:9] <= data_b[17:9];
        end else if (address_b[3])
          memory[address_b[13:4]][17:9] <= data_b[8:0];
        else
          memory[address_b[13:4]][8:0] <= data_b[8:0];
      end else
        out_b <= narrow_read(address_b);
    end
  end

endmodule
