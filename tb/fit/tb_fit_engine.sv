// ----------------------------------------------------------------------
// tb_fit_engine.sv  Fit engine bench, one engine per superlayer
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fit_engine
  import hit_geometry::*;
();

  logic clk = 1'b0;

  logic [SUPERLAYERS-1:0]                      segment_valid;
  logic [SUPERLAYERS-1:0][6:0]                 segment_cell;
  logic [SUPERLAYERS-1:0][HOURGLASS-1:0]       segment_first_hit;
  logic [SUPERLAYERS-1:0][HOURGLASS-1:0]       segment_second_hit;
  logic [SUPERLAYERS-1:0][HOURGLASS-1:0][3:0]  segment_first_time;
  logic [SUPERLAYERS-1:0][HOURGLASS-1:0][3:0]  segment_second_time;

  logic [SUPERLAYERS-1:0]                      result_valid;
  logic [SUPERLAYERS-1:0]                      result_fitted;
  logic [SUPERLAYERS-1:0][5:0]                 result_t0;
  logic [SUPERLAYERS-1:0][12:0]                result_phi;
  logic [SUPERLAYERS-1:0][6:0]                 result_cell;

  always #5 clk = !clk;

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
  // Cycle file
  // ----------------------------------------------------------------------
  // One line per cycle with valid, cell, first hits, second hits, first
  // times and second times of each superlayer's engine, in hex. Every
  // valid result is printed with the cycle in which it leaves the engine.
  string       path;
  int          file;
  int          fields;
  int          number;
  logic        line_valid;
  logic [6:0]  line_cell;
  logic [10:0] line_first_hit;
  logic [10:0] line_second_hit;
  logic [43:0] line_first_time;
  logic [43:0] line_second_time;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("ERROR no +stimulus");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end

    segment_valid       = '0;
    segment_cell        = '0;
    segment_first_hit   = '0;
    segment_second_hit  = '0;
    segment_first_time  = '0;
    segment_second_time = '0;

    number = 0;
    forever begin
      @(negedge clk);
      for (int sl = 0; sl < SUPERLAYERS; sl++)
        if (result_valid[sl])
          $display("R %0d %0d %h %h %h %h", number, sl, result_fitted[sl], result_t0[sl], result_phi[sl],
                   result_cell[sl]);

      for (int sl = 0; sl < SUPERLAYERS; sl++) begin
        fields = $fscanf(file, " %h %h %h %h %h %h", line_valid, line_cell, line_first_hit,
                         line_second_hit, line_first_time, line_second_time);
        if (fields != 6) begin
          if (sl != 0 || fields > 0)
            $display("ERROR line %0d cut short", number);
          $display("DONE %0d", number);
          $finish;
        end
        segment_valid[sl]       = line_valid;
        segment_cell[sl]        = line_cell;
        segment_first_hit[sl]   = line_first_hit;
        segment_second_hit[sl]  = line_second_hit;
        segment_first_time[sl]  = line_first_time;
        segment_second_time[sl] = line_second_time;
      end
      number++;
    end
  end

endmodule
