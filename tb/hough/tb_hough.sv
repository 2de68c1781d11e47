// ----------------------------------------------------------------------
// tb_hough.sv  Hough unit bench driven by a cycle file
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_hough;

  logic        clk = 1'b0;
  logic        rst;
  logic        window_start;
  logic        vote0_valid, vote1_valid;
  logic [2:0]  vote0_superlayer, vote1_superlayer;
  logic [12:0] vote0_phi, vote1_phi;
  logic        peak0_valid, peak1_valid, peak_last;
  logic [27:0] peak0_word, peak1_word;
  logic [11:0] queue_full_drops, window_end_drops, list_full_drops, peak_overflow_drops;

  always #5 clk = !clk;

  hough_unit dut (
    .clk                 (clk),
    .rst                 (rst),
    .window_start        (window_start),
    .vote0_valid         (vote0_valid),
    .vote0_superlayer    (vote0_superlayer),
    .vote0_phi           (vote0_phi),
    .vote1_valid         (vote1_valid),
    .vote1_superlayer    (vote1_superlayer),
    .vote1_phi           (vote1_phi),
    .peak0_valid         (peak0_valid),
    .peak0_word          (peak0_word),
    .peak1_valid         (peak1_valid),
    .peak1_word          (peak1_word),
    .peak_last           (peak_last),
    .queue_full_drops    (queue_full_drops),
    .window_end_drops    (window_end_drops),
    .list_full_drops     (list_full_drops),
    .peak_overflow_drops (peak_overflow_drops)
  );

  // ----------------------------------------------------------------------
  // Cycle file in, output events out
  // ----------------------------------------------------------------------
  // Each input line is sampled at one rising edge. Outputs are printed for
  // that edge whenever a peak port is asserted or the unit is in reset, so
  // a port cycle is the printed line number plus one.
  initial begin
    string  path;
    int     file, cycles, fields;
    int     reset_in, start_in, valid0_in, layer0_in, phi0_in, valid1_in, layer1_in, phi1_in;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d", cycles) != 1 || cycles <= 0)
      $fatal(1, "bad cycle count in %s", path);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h", reset_in, start_in, valid0_in, layer0_in,
                       phi0_in, valid1_in, layer1_in, phi1_in);
      if (fields != 8)
        $fatal(1, "line %0d of %s holds %0d fields", cycle + 2, path, fields);
      rst              = reset_in[0];
      window_start     = start_in[0];
      vote0_valid      = valid0_in[0];
      vote0_superlayer = layer0_in[2:0];
      vote0_phi        = phi0_in[12:0];
      vote1_valid      = valid1_in[0];
      vote1_superlayer = layer1_in[2:0];
      vote1_phi        = phi1_in[12:0];

      @(posedge clk);
      #1;
      if (peak0_valid || peak1_valid || peak_last || reset_in[0])
        $display("OUT %0d %0d %0d %07h %0d %07h %0d %03h %03h %03h %03h", cycle, reset_in[0],
                 peak0_valid, peak0_word, peak1_valid, peak1_word, peak_last, queue_full_drops,
                 window_end_drops, list_full_drops, peak_overflow_drops);
    end

    $fclose(file);
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
