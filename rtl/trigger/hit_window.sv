// ----------------------------------------------------------------------
// hit_window.sv  Hit windows of all lanes and pass timing
// ----------------------------------------------------------------------
module hit_window
  import hit_geometry::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    count_valid,
  input  logic [11:0]             crossing,
  input  logic                    phase,

  input  logic [LANES-1:0]        hit_valid,
  input  logic [LANES-1:0][3:0]   hit_age,
  input  logic [LANES-1:0]        hit_fine,
  input  logic [LANES-1:0][5:0]   hit_address,
  output logic [LANES-1:0]        bad_address,

  output logic [3:0]              cycle,
  output logic                    window_parity,
  output logic                    running,
  output logic                    pass_valid,
  output logic [8:0]              pass_window,

  input  logic [LANES-1:0][1:0][3:0]      image_row,
  input  logic [LANES-1:0]                image_advance,
  output logic [LANES-1:0][1:0][7:0][3:0] image_first,
  output logic [LANES-1:0][1:0][7:0][3:0] image_second,
  output logic [LANES-1:0][1:0][3:0][3:0] image_flag
);

  // ----------------------------------------------------------------------
  // Window timing
  // ----------------------------------------------------------------------
  assign running       = !reset && count_valid;
  assign cycle         = {crossing[2:0], phase};
  assign window_parity = crossing[3];

  // Pass n is valid when the store took every hit of its span, read from
  // crossing 8n-24 on, and the slot of window n-3 was cleared during window
  // n-4. The store keeps clearing slots while the core is held in reset, as
  // long as the crossing count runs.
  // The counts start from zero at configuration, when every store RAM is
  // cleared, so no reset is needed to make them known.
  logic       whole_count;
  logic       whole_run;
  logic [2:0] count_windows;
  logic [2:0] run_windows;

  initial begin
    whole_count   = 1'b0;
    whole_run     = 1'b0;
    count_windows = '0;
    run_windows   = '0;
  end
  logic [2:0] count_next;
  logic [2:0] run_next;

  assign count_next = !whole_count ? 3'd0 : count_windows == 3'd5 ? 3'd5 : count_windows + 3'd1;
  assign run_next   = !whole_run ? 3'd0 : run_windows == 3'd4 ? 3'd4 : run_windows + 3'd1;

  always_ff @(posedge clk) begin
    if (cycle == 4'd0) begin
      whole_count <= 1'b1;
      whole_run   <= 1'b1;
    end
    if (cycle == 4'd15) begin
      count_windows <= count_next;
      run_windows   <= run_next;
      pass_valid    <= running && count_next == 3'd5 && run_next == 3'd4;
      pass_window   <= crossing[11:3];
    end
    if (!running) begin
      whole_run   <= 1'b0;
      run_windows <= '0;
      pass_valid  <= 1'b0;
    end
    if (!count_valid) begin
      whole_count   <= 1'b0;
      count_windows <= '0;
    end
  end

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    hit_lane #(
      .LANE (lane)
    ) store (
      .clk          (clk),
      .count        (count_valid),
      .run          (running),
      .phase        (phase),
      .position     (crossing[2:0]),
      .window       (crossing[4:3]),
      .hit_valid    (hit_valid[lane]),
      .hit_age      (hit_age[lane]),
      .hit_fine     (hit_fine[lane]),
      .hit_address  (hit_address[lane]),
      .bad_address  (bad_address[lane]),
      .image_row    (image_row[lane]),
      .image_advance (image_advance[lane]),
      .image_first  (image_first[lane]),
      .image_second (image_second[lane]),
      .image_flag   (image_flag[lane])
    );
  end

endmodule
