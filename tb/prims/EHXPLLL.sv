// ----------------------------------------------------------------------
// EHXPLLL.sv  Behavioural model of the ECP5 PLL
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The model counts VCO half periods. Every group of CLKI_DIV reference
  // edges is split into an exact number of half periods, so the outputs
  // stay phase locked to CLKI without drift. Lock is declared after
  // LOCK_EDGES reference periods of steady frequency. When the reference
  // stops, the outputs stop and LOCK falls, unlike the silicon VCO, which
  // drifts; the design holds every dependent domain in reset then.

  localparam integer LOCK_EDGES = 64;
  localparam integer HALVES     = 2 * CLKFB_DIV * CLKOP_DIV;

  // ------------------------------------------------------------------
  // Parameter checks
  // ------------------------------------------------------------------
  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP")
      $fatal(1, "EHXPLLL model: FEEDBK_PATH %0s not modelled", FEEDBK_PATH);
    if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0)
      $fatal(1, "EHXPLLL model: FPHASE other than 0 not modelled");
    if (DPHASE_SOURCE != "DISABLED" || STDBY_ENABLE != "DISABLED")
      $fatal(1, "EHXPLLL model: dynamic phase and standby not modelled");
  end

  // ------------------------------------------------------------------
  // Reference measurement
  // ------------------------------------------------------------------
  realtime last_edge   = 0;
  realtime period      = 0;
  realtime group_start = 0;
  integer  steady      = 0;
  integer  edge_index  = 0;
  logic    locked      = 1'b0;
  logic    running     = 1'b0;
  wire     in_reset    = (PLLRST_ENA == "ENABLED") && (RST === 1'b1);
  event    group_begin;

  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      steady     = 0;
      edge_index = 0;
      locked     = 1'b0;
      running    = 1'b0;
      last_edge  = 0;
      period     = 0;
    end else begin
      if (last_edge > 0) begin
        if (period > 0 && ($realtime - last_edge) > 0.99 * period
                       && ($realtime - last_edge) < 1.01 * period)
          steady = steady + 1;
        else
          steady = 0;
        period = $realtime - last_edge;
      end
      last_edge = $realtime;

      if (steady >= 2 && !running) begin
        running    = 1'b1;
        edge_index = 0;
      end
      if (running) begin
        if (edge_index % CLKI_DIV == 0) begin
          group_start = $realtime;
          -> group_begin;
        end
        edge_index = edge_index + 1;
      end
      if (steady >= LOCK_EDGES)
        locked = 1'b1;
    end
  end

  // reference watchdog
  always begin
    #5000;
    if (running && period > 0 && ($realtime - last_edge) > 2.5 * period) begin
      running = 1'b0;
      locked  = 1'b0;
      steady  = 0;
    end
  end

  // ------------------------------------------------------------------
  // VCO half periods
  // ------------------------------------------------------------------
  longint half_count = 0;
  logic   tick       = 1'b0;

  always begin
    @(group_begin);
    begin : split
      realtime span;
      realtime start;
      integer  k;
      span  = period * CLKI_DIV;
      start = group_start;
      for (k = 0; k < HALVES; k = k + 1) begin
        if (!running)
          disable split;
        half_count = half_count + 1;
        tick = ~tick;
        if (k < HALVES - 1)
          #((start + span * (k + 1) / HALVES) - $realtime);
      end
    end
  end

  always @(negedge running)
    half_count = 0;

  // ------------------------------------------------------------------
  // Output dividers
  // ------------------------------------------------------------------
  function automatic logic divided(input longint count, input integer div,
                                   input integer cphase);
    longint offset;
    longint position;
    offset   = 2 * (cphase - CLKOP_CPHASE);
    position = (count - 1 - offset) % (2 * div);
    if (position < 0)
      position = position + 2 * div;
    return running && count > 0 && position < div;
  endfunction

  logic op_q = 1'b0, os_q = 1'b0, os2_q = 1'b0, os3_q = 1'b0;

  always @(tick or running) begin
    op_q  = (CLKOP_ENABLE  == "ENABLED") && divided(half_count, CLKOP_DIV,  CLKOP_CPHASE);
    os_q  = (CLKOS_ENABLE  == "ENABLED") && divided(half_count, CLKOS_DIV,  CLKOS_CPHASE);
    os2_q = (CLKOS2_ENABLE == "ENABLED") && divided(half_count, CLKOS2_DIV, CLKOS2_CPHASE);
    os3_q = (CLKOS3_ENABLE == "ENABLED") && divided(half_count, CLKOS3_DIV, CLKOS3_CPHASE);
  end

  assign CLKOP    = op_q;
  assign CLKOS    = os_q;
  assign CLKOS2   = os2_q;
  assign CLKOS3   = os3_q;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = op_q;

endmodule
