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
  output logic                    pass_parity,
  output logic [8:0]              pass_window,

  input  logic [LANES-1:0][1:0][3:0]      image_row,
  output logic [LANES-1:0][1:0][7:0][3:0] image_tau,
  output logic [LANES-1:0][1:0][3:0][3:0] image_flag
);

  // ----------------------------------------------------------------------
  // Window timing
  // ----------------------------------------------------------------------
  assign running       = !reset && count_valid;
  assign cycle         = {crossing[2:0], phase};
  assign window_parity = crossing[3];

  // A pass is valid when the store ran through its span and through the
  // window before it, in which the slot of its first window was cleared.
  localparam int CLEAN_WINDOWS = 5;

  logic       whole_window;
  logic [2:0] clean_windows;
  logic [2:0] clean_next;

  assign clean_next = !whole_window ? 3'd0
                    : clean_windows == 3'(CLEAN_WINDOWS) ? clean_windows : clean_windows + 3'd1;

  always_ff @(posedge clk)
    if (!running) begin
      whole_window  <= 1'b0;
      clean_windows <= '0;
      pass_valid    <= 1'b0;
    end else begin
      if (cycle == 4'd0)
        whole_window <= 1'b1;
      if (cycle == 4'd15) begin
        clean_windows <= clean_next;
        pass_valid    <= clean_next == 3'(CLEAN_WINDOWS);
        pass_parity   <= crossing[3];
        pass_window   <= crossing[11:3];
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
      .image_tau    (image_tau[lane]),
      .image_flag   (image_flag[lane])
    );
  end

endmodule
