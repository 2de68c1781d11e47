// ----------------------------------------------------------------------
// engine_bench.sv  Five fit engines driven from an offer file
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module engine_bench;

  localparam int SUPERLAYERS = 5;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [SUPERLAYERS-1:0]              segment_valid;
  logic [SUPERLAYERS-1:0][6:0]         segment_cell;
  logic [SUPERLAYERS-1:0][10:0]        segment_first_hit;
  logic [SUPERLAYERS-1:0][10:0]        segment_second_hit;
  logic [SUPERLAYERS-1:0][10:0][3:0]   segment_first_time;
  logic [SUPERLAYERS-1:0][10:0][3:0]   segment_second_time;

  logic [SUPERLAYERS-1:0]              result_valid;
  logic [SUPERLAYERS-1:0]              result_fitted;
  logic [SUPERLAYERS-1:0][5:0]         result_t0;
  logic [SUPERLAYERS-1:0][12:0]        result_phi;
  logic [SUPERLAYERS-1:0][6:0]         result_cell;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : engines
    fit_engine #(
      .SL (sl)
    ) engine (
      .clk                 (clk),
      .segment_valid       (segment_valid[sl]),
      .segment_cell        (segment_cell[sl]),
      .segment_first_hit   (segment_first_hit[sl]),
      .segment_second_hit  (segment_second_hit[sl]),
      .segment_first_time  (segment_first_time[sl]),
      .segment_second_time (segment_second_time[sl]),
      .result_valid        (result_valid[sl]),
      .result_fitted       (result_fitted[sl]),
      .result_t0           (result_t0[sl]),
      .result_phi          (result_phi[sl]),
      .result_cell         (result_cell[sl])
    );
  end

  // ----------------------------------------------------------------------
  // Offer file
  // ----------------------------------------------------------------------
  // One line per cycle: per superlayer valid, cell, first hits, second hits,
  // first times and second times in hex.
  string       path;
  int          file;
  int          fields;
  int          cycle;
  logic        line_valid;
  logic [6:0]  line_cell;
  logic [10:0] line_first_hit;
  logic [10:0] line_second_hit;
  logic [43:0] line_first_time;
  logic [43:0] line_second_time;

  initial begin
    if (!$value$plusargs("offers=%s", path)) begin
      $display("ERROR no +offers");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    segment_valid = '0;
    cycle         = 0;
    while (!$feof(file)) begin
      for (int sl = 0; sl < SUPERLAYERS; sl++) begin
        fields = $fscanf(file, " %h %h %h %h %h %h", line_valid, line_cell, line_first_hit,
                         line_second_hit, line_first_time, line_second_time);
        if (fields == 6) begin
          segment_valid[sl]       = line_valid;
          segment_cell[sl]        = line_cell;
          segment_first_hit[sl]   = line_first_hit;
          segment_second_hit[sl]  = line_second_hit;
          segment_first_time[sl]  = line_first_time;
          segment_second_time[sl] = line_second_time;
        end else if (fields > 0) begin
          $display("ERROR malformed offer line after cycle %0d", cycle);
          $finish;
        end
      end
      if (fields == 6) begin
        @(posedge clk);
        #1;
      end
    end
    segment_valid = '0;
    repeat (10) begin
      @(posedge clk);
      #1;
    end
    $display("DONE %0d", cycle);
    $finish;
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------
  always @(posedge clk) begin
    for (int sl = 0; sl < SUPERLAYERS; sl++)
      if (result_valid[sl])
        $display("RESULT %0d %0d %0d %0d %0d %0d", cycle, sl, result_cell[sl], result_fitted[sl],
                 $signed(result_t0[sl]), $signed(result_phi[sl]));
    cycle <= cycle + 1;
  end

endmodule
