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
  // Outputs are logged with the number of the cycle in which they are seen.
  int log;
  int seen_cycle = 0;

  always @(posedge clk)
    seen_cycle <= seen_cycle + 1;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : superlayer_logs
    for (genvar engine = 0; engine < 2; engine++) begin : engine_logs
      always @(posedge clk) begin
        #1;
        if (segment_valid[sl][engine] === 1'b1)
          $fwrite(log, "S %0d %0d %0d %0d %03h %03h %011h %011h %02h\n", seen_cycle, sl, engine,
                  segment_cell[sl][engine], segment_first_hit[sl][engine],
                  segment_second_hit[sl][engine], segment_first_time[sl][engine],
                  segment_second_time[sl][engine], segment_layers[sl][engine]);
        else if (segment_valid[sl][engine] !== 1'b0)
          $fwrite(log, "X %0d segment_valid %0d %0d\n", seen_cycle, sl, engine);
      end
    end

    always @(posedge clk) begin
      #1;
      if (dropped_valid[sl] === 1'b1)
        $fwrite(log, "D %0d %0d %0d\n", seen_cycle, sl, dropped[sl]);
      else if (dropped_valid[sl] !== 1'b0)
        $fwrite(log, "X %0d dropped_valid %0d\n", seen_cycle, sl);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_logs
    always @(posedge clk) begin
      #1;
      if (bad_address[lane] === 1'b1)
        $fwrite(log, "B %0d %0d\n", seen_cycle, lane);
      else if (bad_address[lane] !== 1'b0)
        $fwrite(log, "X %0d bad_address %0d\n", seen_cycle, lane);
    end
  end

  always @(posedge clk) begin
    #1;
    if (pass_valid !== 1'b0 && pass_valid !== 1'b1)
      $fwrite(log, "X %0d pass_valid\n", seen_cycle);
  end

  initial begin
    string stimulus_file, log_file;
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
      #2;
      if (index + 1 < cycles)
        apply(index + 1);
    end
    $fwrite(log, "END\n");
    $fclose(log);
    $finish;
  end

endmodule
