// ----------------------------------------------------------------------
// tb_fcmd_relock.sv  Relocks through the real fast-command receiver
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_fcmd_relock;

  clocking_bench #(
    .RELOCK_WAIT   (3000),
    .LOCK_HOLD     (256),
    .REAL_RECEIVER (1'b1)
  ) bench ();

  // +unfixed ties the frame bit at the phase check to 0, as the top level
  // did before fcmd_rx reported it, so the check accepts both divider
  // phases. +gear_ddr_reset resets the receiver's IDDRX2F from its gear
  // reset, which falls under a running edge clock.
  initial begin
    bench.set_phase_plans(64'h6B3A_D2C5_96E4_1F07, 64'h9C5A_3E61_B4D2_07F8);
    if ($test$plusargs("unfixed"))
      force bench.dut.fcmd_frame_bit = 2'd0;

    bench.run_locks(6, "fcmd relock");

    bench.expect_true(bench.right_phase_seen[0] && bench.right_phase_seen[1],
                      "both right divider phases met by the check");
    bench.finish("tb_fcmd_relock");
  end

  always @(bench.fcmd_reset)
    if ($test$plusargs("gear_ddr_reset"))
      force bench.real_receiver.receiver.receiver.deserializer.RST = bench.fcmd_reset;

endmodule
