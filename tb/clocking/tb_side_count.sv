// ----------------------------------------------------------------------
// tb_side_count.sv  Left count alignment across repeated clock loss
// ----------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_side_count;

  clocking_bench bench ();

  // With +unfixed the side probe always reports equal phases, which is
  // the plan before the fix: the count passes through a plain two-flop
  // synchronizer whatever the left divider phase.
  initial begin
    bench.set_phase_plans(64'h0, 64'h9C5A_3E61_B4D2_07F8);
    if ($test$plusargs("unfixed")) begin
      force bench.dut.left_same     = 1'b1;
      force bench.dut.left_marginal = 1'b0;
    end

    bench.run_locks(8, "side count");

    bench.expect_true(bench.left_phase_seen[0] && bench.left_phase_seen[1],
                      "both left divider phases met by the probe");
    bench.finish("tb_side_count");
  end

  // +core_count_reset restarts the core count with the core reset, as
  // before the count was moved to the clock infrastructure.
  always @(bench.core_reset)
    if ($test$plusargs("core_count_reset"))
      force bench.dut.core_counter.reset = bench.core_reset;

endmodule
