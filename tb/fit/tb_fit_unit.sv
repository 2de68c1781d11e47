// ----------------------------------------------------------------------
// tb_fit_unit.sv  Fit unit bench driven by a cycle file
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fit_unit
  import hit_geometry::*;
();

  logic clk = 1'b0;
  logic rst;
  logic [3:0] cycle;

  logic [SUPERLAYERS-1:0][1:0]                      segment_valid;
  logic [SUPERLAYERS-1:0][1:0][6:0]                 segment_cell;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]       segment_first_hit;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]       segment_second_hit;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]  segment_first_time;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]  segment_second_time;

  logic        vote0_valid;
  logic [2:0]  vote0_superlayer;
  logic [12:0] vote0_phi;
  logic        vote1_valid;
  logic [2:0]  vote1_superlayer;
  logic [12:0] vote1_phi;
  logic [11:0] fit_accepted;
  logic [11:0] fit_bus_drops;
  logic [11:0] fit_start_drops;

  always #5 clk = !clk;

  fit_unit dut (
    .clk                 (clk),
    .rst                 (rst),
    .cycle               (cycle),
    .segment_valid       (segment_valid),
    .segment_cell        (segment_cell),
    .segment_first_hit   (segment_first_hit),
    .segment_second_hit  (segment_second_hit),
    .segment_first_time  (segment_first_time),
    .segment_second_time (segment_second_time),
    .vote0_valid         (vote0_valid),
    .vote0_superlayer    (vote0_superlayer),
    .vote0_phi           (vote0_phi),
    .vote1_valid         (vote1_valid),
    .vote1_superlayer    (vote1_superlayer),
    .vote1_phi           (vote1_phi),
    .fit_accepted        (fit_accepted),
    .fit_bus_drops       (fit_bus_drops),
    .fit_start_drops     (fit_start_drops)
  );

  // ----------------------------------------------------------------------
  // Cycle file
  // ----------------------------------------------------------------------
  // One line per cycle: rst, cycle, then valid, cell, first hits, second
  // hits, first times and second times of each engine in [SL][slot] order,
  // all in hex. Outputs are printed at the falling edge, before the inputs
  // of the same cycle are applied, so a line shows what the Hough unit
  // samples at the end of that cycle.
  string       path;
  int          file;
  int          fields;
  int          number;
  logic        finished;
  logic        line_rst;
  logic [3:0]  line_cycle;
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

    rst                 = 1'b1;
    cycle               = '0;
    segment_valid       = '0;
    segment_cell        = '0;
    segment_first_hit   = '0;
    segment_second_hit  = '0;
    segment_first_time  = '0;
    segment_second_time = '0;

    number   = 0;
    finished = 1'b0;
    while (!finished) begin
      @(negedge clk);
      $display("S %0d %h %h %h %h %h %h %h %h %h", number, vote0_valid, vote0_superlayer, vote0_phi,
               vote1_valid, vote1_superlayer, vote1_phi, fit_accepted, fit_bus_drops, fit_start_drops);

      fields = $fscanf(file, " %h %h", line_rst, line_cycle);
      if (fields != 2) begin
        finished = 1'b1;
      end else begin
        rst   = line_rst;
        cycle = line_cycle;
        for (int sl = 0; sl < SUPERLAYERS; sl++)
          for (int slot = 0; slot < 2; slot++) begin
            fields = $fscanf(file, " %h %h %h %h %h %h", line_valid, line_cell, line_first_hit,
                             line_second_hit, line_first_time, line_second_time);
            if (fields != 6) begin
              $display("ERROR line %0d cut short", number);
              $finish;
            end
            segment_valid[sl][slot]       = line_valid;
            segment_cell[sl][slot]        = line_cell;
            segment_first_hit[sl][slot]   = line_first_hit;
            segment_second_hit[sl][slot]  = line_second_hit;
            segment_first_time[sl][slot]  = line_first_time;
            segment_second_time[sl][slot] = line_second_time;
          end
        number++;
      end
    end

    $display("DONE %0d", number);
    $finish;
  end

endmodule
