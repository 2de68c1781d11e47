// ----------------------------------------------------------------------
// tb_bc0_check.sv  BC0 away from a frame start against the count
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_bc0_check;

  clocking_bench #(
    .RELOCK_WAIT   (3000),
    .LOCK_HOLD     (256),
    .REAL_RECEIVER (1'b1)
  ) bench ();

  localparam real CROSSING_PS = 25000.0;
  localparam int  ORBIT       = 256;
  localparam int  POSITION    = 3;

  // BC0 strobes of the receiver while the count is loaded, by crossing
  // within the window
  int bc0_seen [8];

  always @(posedge bench.gear_clock_right)
    if (bench.fcmd_bc0 === 1'b1 && bench.count_valid_right === 1'b1)
      bc0_seen[bench.real_receiver.receiver.command_crossing]++;

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  // The BC0 is sent in crossing POSITION of the window half an orbit
  // ahead. CLOCK_STATUS[4] is count_errors[0], the flag of the right count.
  // +flag_stuck holds that flag clear and +flag_set holds it set.
  initial begin : run
    real right;
    real left;
    int  now;
    int  at;
    foreach (bc0_seen[index])
      bc0_seen[index] = 0;
    bench.set_phase_plans(64'h6B3A_D2C5_96E4_1F07, 64'h9C5A_3E61_B4D2_07F8);
    if ($test$plusargs("flag_stuck"))
      force bench.count_errors = 3'b000;
    if ($test$plusargs("flag_set"))
      force bench.count_errors = 3'b001;

    bench.settle_and_measure(0, right, left);
    #(CROSSING_PS * ORBIT * 1.5);
    bench.expect_true(bench.count_errors === 3'b000, "no count error over an orbit before the misplaced BC0");
    bench.expect_true(bc0_seen[0] > 0 && bc0_seen[POSITION] == 0, "BC0 delivered in crossing 0 only");

    now = int'(($realtime - bench.origin) / CROSSING_PS);
    at  = (now + ORBIT / 2) / 8 * 8 + POSITION;
    if (at % ORBIT < 8)
      at += 8;
    bench.extra_bc0 = at;
    #(CROSSING_PS * (at - now + 40));
    bench.expect_true(bc0_seen[POSITION] == 1,
                      $sformatf("BC0 of crossing %0d of the orbit delivered in crossing %0d of its window",
                                at % ORBIT, POSITION));
    bench.expect_true(bench.count_errors[0] === 1'b1,
                      $sformatf("BC0 in crossing %0d of a window sets the right count error flag (CLOCK_STATUS[4] %b)",
                                POSITION, bench.count_errors[0]));

    #(CROSSING_PS * ORBIT);
    bench.expect_true(bench.count_errors[0] === 1'b1, "right count error flag still set an orbit later");
    bench.finish("tb_bc0_check");
  end

endmodule
