// ----------------------------------------------------------------------
// tb_count_load.sv  Command buffer reads after each count load
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_count_load;

  clocking_bench #(
    .RELOCK_WAIT   (3000),
    .LOCK_HOLD     (256),
    .REAL_RECEIVER (1'b1),
    .MARKED        (1'b1)
  ) bench ();

  localparam int          LOCKS        = 3;
  localparam int          ORBIT        = 256;
  localparam int          EB_OFFSET    = 4;
  localparam int          SHOWN        = 4;
  localparam logic [11:0] IDLE_PAYLOAD = 12'h2AA;

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------
  // The buffer registers its read, so the word in read_word belongs to the
  // address presented before the last core edge.
  logic [5:0]  address;
  logic [11:0] crossing;
  logic        counted;
  logic        in_reset;

  always @(posedge bench.core_clock) begin
    address  <= bench.read_crossing;
    crossing <= 12'((int'(bench.core_crossing) + ORBIT - EB_OFFSET) % ORBIT);
    counted  <= bench.core_count_valid === 1'b1;
    in_reset <= bench.core_reset !== 1'b0;
  end

  // Words of the epoch before a clock stop may be read until the core
  // reset that follows it. Nothing is checked before the first core reset,
  // and the words read are compared with those sent from the count load
  // until the clock stops.
  int   reader_epoch = 1;
  logic started      = 1'b0;
  logic loaded       = 1'b0;

  always @(posedge bench.core_reset) begin
    reader_epoch = bench.source_epoch;
    started      = 1'b1;
  end

  always @(posedge bench.core_count_valid)
    loaded = 1'b1;

  function automatic logic [11:0] sent(input int at);
    return bench.source.payload_of(at, -1, reader_epoch);
  endfunction

  function automatic logic written_since_load(input logic [5:0] at, input logic [11:0] word);
    for (int candidate = int'(at); candidate < ORBIT; candidate += 64)
      if (word == sent(candidate))
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Checks per lock
  // ------------------------------------------------------------------
  // A lock runs from power-up or a clock stop to the next clock stop, so
  // that it holds the reads between the clock's return and the count load.
  int          lock       = 0;
  int          reads      = 0;
  int          missed     = 0;
  int          stale      = 0;
  int          unknown    = 0;
  int          first_miss = -1;
  logic        l1a_taken [2];
  logic [11:0] l1a_word  [2];

  task automatic clear();
    reads      = 0;
    missed     = 0;
    stale      = 0;
    unknown    = 0;
    first_miss = -1;
    l1a_taken  = '{1'b0, 1'b0};
    l1a_word   = '{12'hxxx, 12'hxxx};
  endtask

  always @(negedge bench.core_clock) begin : read_check
    logic [11:0] word;
    logic [11:0] expected;
    word = bench.read_word;
    if (started && !in_reset) begin
      if ($isunknown(word)) begin
        unknown++;
        if (unknown <= SHOWN)
          $display("[%0t] lock %0d: read of address %0d gave %h", $realtime, lock, address, word);
      end else if (word != IDLE_PAYLOAD && !written_since_load(address, word)) begin
        stale++;
        if (stale <= SHOWN)
          $display("lock %0d: read of address %0d gave %h, a word from before the count load",
                   lock, address, word);
      end

      if (counted && loaded) begin
        expected = sent(int'(crossing));
        reads++;
        for (int index = 0; index < 2; index++)
          if (!l1a_taken[index] && crossing == 12'(5 + 3 * index)) begin
            l1a_taken[index] = 1'b1;
            l1a_word[index]  = word;
          end
        if (word !== expected) begin
          missed++;
          if (first_miss < 0)
            first_miss = crossing;
          if (missed <= SHOWN)
            $display("lock %0d: word of crossing b+%0d read as %h, sent %h", lock, crossing, word,
                     expected);
        end
      end
    end
  end

  task automatic judge();
    for (int index = 0; index < 2; index++)
      bench.expect_true(l1a_taken[index] && l1a_word[index] === sent(5 + 3 * index),
                        $sformatf("lock %0d: L1A of crossing b+%0d read in crossing b+%0d (read %h, sent %h)",
                                  lock, 5 + 3 * index, 5 + 3 * index + EB_OFFSET, l1a_word[index],
                                  sent(5 + 3 * index)));
    bench.expect_true(reads > 0 && missed == 0,
                      $sformatf("lock %0d: every word from crossing b+5 on read in its crossing (%0d of %0d reads missed, the first of crossing b+%0d)",
                                lock, missed, reads, first_miss));
    bench.expect_true(stale == 0,
                      $sformatf("lock %0d: no word from before the count load read (%0d reads)", lock, stale));
    bench.expect_true(unknown == 0,
                      $sformatf("lock %0d: no unknown word read (%0d reads)", lock, unknown));
  endtask

  always @(negedge bench.xclk_enable) begin
    loaded = 1'b0;
    judge();
    lock++;
    clear();
  end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  // +stale_entries makes the buffer return the L1A of crossing 5 of the
  // first lock for 100 core cycles after the core reset of the first clock
  // stop ends, and +idle_reads makes every read idle.
  initial begin
    clear();
    bench.set_phase_plans(64'h6B3A_D2C5_96E4_1F07, 64'h9C5A_3E61_B4D2_07F8);
    if ($test$plusargs("idle_reads"))
      force bench.read_word = IDLE_PAYLOAD;

    bench.run_locks(LOCKS, "count load");
    bench.finish("tb_count_load");
  end

  initial
    if ($test$plusargs("stale_entries")) begin : stale_entries
      logic [11:0] first_l1a;
      first_l1a = bench.source.payload_of(5, -1, bench.source_epoch);
      wait (lock == 1 && bench.core_reset === 1'b1);
      wait (bench.core_reset === 1'b0);
      force bench.read_word = first_l1a;
      repeat (100) @(posedge bench.core_clock);
      release bench.read_word;
    end

endmodule
