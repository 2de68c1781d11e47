// ----------------------------------------------------------------------
// tb_hit_segments.sv  Replays a stimulus file and logs segments
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_hit_segments;
  import hit_geometry::*;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int WORD_BITS  = 304;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------
  // One line per core cycle: 1 spare bit, reset, count_valid, phase,
  // crossing[11:0], then lanes 23 down to 0 as {valid, age[3:0], fine,
  // address[5:0]}.
  logic [WORD_BITS-1:0] stimulus [MAX_CYCLES];
  int                   cycles;

  logic                   reset;
  logic                   count_valid;
  logic [11:0]            crossing;
  logic                   phase;
  logic [LANES-1:0]       hit_valid;
  logic [LANES-1:0][3:0]  hit_age;
  logic [LANES-1:0]       hit_fine;
  logic [LANES-1:0][5:0]  hit_address;

  logic [LANES-1:0]       bad_address;
  logic                   pass_valid;
  logic [8:0]             pass_window;
  logic [SUPERLAYERS-1:0][1:0]                      segment_valid;
  logic [SUPERLAYERS-1:0][1:0][6:0]                 segment_cell;
  logic [SUPERLAYERS-1:0][1:0][LAYERS-1:0]          segment_layers;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]       segment_first_hit;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0]       segment_second_hit;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]  segment_first_time;
  logic [SUPERLAYERS-1:0][1:0][HOURGLASS-1:0][3:0]  segment_second_time;
  logic [SUPERLAYERS-1:0]                           dropped_valid;
  logic [SUPERLAYERS-1:0][5:0]                      dropped;

  hit_segments dut (.*);

  task automatic apply(input int index);
    logic [WORD_BITS-1:0] word = stimulus[index];
    reset       = word[302];
    count_valid = word[301];
    phase       = word[300];
    crossing    = word[299:288];
    for (int lane = 0; lane < LANES; lane++) begin
      {hit_valid[lane], hit_age[lane], hit_fine[lane], hit_address[lane]} = word[lane * 12 +: 12];
    end
  endtask

  // ----------------------------------------------------------------------
  // Run and log
  // ----------------------------------------------------------------------
  // Outputs are logged with the index of the cycle in which they are seen.
  initial begin
    string stimulus_file, log_file;
    int    log;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_file))
      $fatal(1, "usage: +stimulus=FILE +log=FILE +cycles=N");
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "missing or too large +cycles");
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    log = $fopen(log_file, "w");
    if (log == 0)
      $fatal(1, "cannot open %s", log_file);

    apply(0);
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      #1;
      for (int sl = 0; sl < SUPERLAYERS; sl++) begin
        for (int engine = 0; engine < 2; engine++)
          if (segment_valid[sl][engine])
            $fwrite(log, "S %0d %0d %0d %0d %03h %03h %011h %011h %02h\n", index + 1, sl, engine,
                    segment_cell[sl][engine], segment_first_hit[sl][engine],
                    segment_second_hit[sl][engine], segment_first_time[sl][engine],
                    segment_second_time[sl][engine], segment_layers[sl][engine]);
        if (dropped_valid[sl])
          $fwrite(log, "D %0d %0d %0d\n", index + 1, sl, dropped[sl]);
      end
      for (int lane = 0; lane < LANES; lane++)
        if (bad_address[lane])
          $fwrite(log, "B %0d %0d\n", index + 1, lane);
      $fwrite(log, "V %0d %0d %0d\n", index + 1, pass_valid, pass_window);
      if (index + 1 < cycles)
        apply(index + 1);
    end
    $fwrite(log, "END\n");
    $fclose(log);
    $finish;
  end

endmodule
