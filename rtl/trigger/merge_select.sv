// ----------------------------------------------------------------------
// merge_select.sv  Count-4 walk and pair targets of a pass
// ----------------------------------------------------------------------
module merge_select
  import merge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,

  input  logic [4:0]                           peaks,
  input  logic [MAX_PEAKS-1:0]                 five,
  input  logic [MAX_PEAKS-1:0][MAX_PEAKS-1:0]  near_bits,
  input  logic [MAX_PEAKS-1:0]                 kept_five,
  input  logic [MAX_PEAKS-1:0]                 covered,
  input  logic [MAX_PEAKS-1:0]                 joins_five,
  input  logic [MAX_PEAKS-1:0][3:0]            target_five,

  output logic                                 prepare,
  output logic [MAX_PEAKS-1:0]                 present,
  output logic [MAX_PEAKS-1:0]                 all_five,
  output logic [MAX_PEAKS-1:0]                 kept,
  output logic [MAX_PEAKS-1:0]                 joins,
  output logic [MAX_PEAKS-1:0][3:0]            target
);

  localparam int N     = MAX_PEAKS;
  localparam int BLOCK = 4;

  // ----------------------------------------------------------------------
  // Pass copy
  // ----------------------------------------------------------------------
  logic [N-1:0]         valid;
  logic [N-1:0]         is_five;
  logic [N-1:0][N-1:0]  bits;
  logic [N-1:0]         keep5;
  logic [N-1:0]         cover5;
  logic [N-1:0]         join5;
  logic [N-1:0][3:0]    target5;

  always_ff @(posedge clk)
    if (start) begin
      for (int i = 0; i < N; i++)
        valid[i] <= 5'(i) < peaks;
      is_five <= five;
      bits    <= near_bits;
      keep5   <= kept_five;
      cover5  <= covered;
      join5   <= joins_five;
      target5 <= target_five;
    end

  // ----------------------------------------------------------------------
  // Count-4 walk, four peaks a cycle
  // ----------------------------------------------------------------------
  // A count-4 peak is kept unless a kept count-5 peak or an earlier kept
  // count-4 peak covers it. Block b is decided in step b from the kept
  // bits of the blocks before it, so the step only enables registers.
  logic [4:0]   step;
  logic [N-1:0] free;
  logic [N-1:0] keep4;
  logic [N-1:0] keep4_now;

  always_ff @(posedge clk)
    if (start)
      for (int j = 0; j < N; j++)
        free[j] <= 5'(j) < peaks && !five[j] && !covered[j];

  always_comb begin
    keep4_now = '0;
    for (int j = 0; j < N; j++) begin
      logic [N-1:0] earlier;
      logic [N-1:0] same_block;
      earlier      = (N'(1) << (BLOCK * (j / BLOCK))) - N'(1);
      same_block       = ((N'(1) << j) - N'(1)) & ~earlier;
      keep4_now[j] = free[j] && (keep4 & earlier & bits[j]) == '0 && (keep4_now & same_block & bits[j]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      step <= 5'd16;
    else if (start)
      step <= '0;
    else if (!step[4])
      step <= step + 5'd1;

    for (int j = 0; j < N; j++)
      if (start)
        keep4[j] <= 1'b0;
      else if (step == 5'(j / BLOCK))
        keep4[j] <= keep4_now[j];
  end

  // ----------------------------------------------------------------------
  // Pair targets
  // ----------------------------------------------------------------------
  // A duplicate joins the first kept peak that covers it when that peak
  // has its count. For a count-4 peak that is the lowest kept count-4
  // peak before it, and only if no kept count-5 peak covers it.
  assign prepare = step == 5'd4;

  always_ff @(posedge clk)
    if (prepare) begin
      present  <= valid;
      all_five <= is_five;
      kept     <= (keep5 & is_five & valid) | keep4;
      for (int j = 0; j < N; j++) begin
        logic [N-1:0] lower;
        logic [N-1:0] hits;
        logic [3:0]   first;
        lower = (N'(1) << j) - N'(1);
        hits  = keep4 & lower & bits[j];
        first = '0;
        for (int i = N - 1; i >= 0; i--)
          if (hits[i])
            first = 4'(i);
        if (is_five[j]) begin
          joins[j]  <= valid[j] && join5[j];
          target[j] <= target5[j];
        end else begin
          joins[j]  <= valid[j] && !cover5[j] && hits != '0;
          target[j] <= first;
        end
      end
    end

endmodule
