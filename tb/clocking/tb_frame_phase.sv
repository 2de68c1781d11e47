// ----------------------------------------------------------------------
// tb_frame_phase.sv  Right gear phase across repeated clock loss
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_frame_phase;

  clocking_bench bench ();

  // With +unfixed the frame phase check always passes, which is the plan
  // before the fix: a gear-to-core check that cannot tell the two
  // divider phases apart.
  initial begin
    bench.set_phase_plans(64'h6B3A_D2C5_96E4_1F07, 64'h0);
    if ($test$plusargs("unfixed"))
      force bench.dut.right_good = 1'b1;

    bench.run_locks(8, "frame phase");

    bench.expect_true(bench.right_phase_seen[0] && bench.right_phase_seen[1],
                      "both right divider phases met by the check");
    bench.finish("tb_frame_phase");
  end

endmodule
