// ----------------------------------------------------------------------
// sweep_sequencer.sv  Delay sweep schedule shared by the lanes of a side
// ----------------------------------------------------------------------
module sweep_sequencer #(
  parameter int ARRIVAL_LIMIT = 2
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       count_valid,
  input  logic       count_step,
  input  logic [8:0] board_crossing,
  input  logic       restart,

  output logic       start,
  output logic [2:0] step,
  output logic [3:0] point,
  output logic       move,
  output logic       direction,
  output logic       clear,
  output logic       verdict,
  output logic [4:0] return_quarter,
  output logic       return_whole,
  output logic       readout,
  output logic [3:0] label,
  output logic       last
);

  // Sixteen sweep points eight taps apart cover the 128 taps. A point
  // lasts 63 cycles, nine periods of the gearbox, so that every readout
  // meets the gearbox and the turning parity scan of the lanes in the
  // same state: tap moves in cycles 0 to 15, settling to cycle 23, a dwell
  // to cycle 54, the readout of the scan in cycles 55 to 61 and the
  // verdict in cycle 62. The return walks the taps down from 120, one
  // every other cycle, and each lane stops at its own target.
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SWEEP   = 3'd1;
  localparam logic [2:0] RETURN  = 3'd2;
  localparam logic [2:0] SLIP    = 3'd3;
  localparam logic [2:0] CONFIRM = 3'd4;
  localparam logic [2:0] SEARCH  = 3'd5;

  localparam int POINT_CYCLES  = 63;
  localparam int MOVE_CYCLES   = 16;
  localparam int CLEAR_CYCLE   = 23;
  localparam int READOUT_CYCLE = 55;
  localparam int VERDICT_CYCLE = 62;
  localparam int CONFIRM_CYCLE = 56;
  localparam int SLIP_CYCLES   = 14;
  localparam int SEARCH_CYCLES = 64;

  // ------------------------------------------------------------------
  // Interval start
  // ------------------------------------------------------------------
  // An interval starts at board crossing 0 of every 64th window, and the
  // sweep begins ARRIVAL_LIMIT + 1 crossings later, once every lane has
  // checked its frame of the last window. The count must have run before
  // the interval start, so that no lane trains in the interval of a load.
  logic count_seen;
  logic armed;
  logic begin_now;

  assign begin_now = restart
                  || (armed && count_valid && count_step
                      && board_crossing[8:0] == 9'(ARRIVAL_LIMIT + 1));

  always_ff @(posedge clk) begin
    count_seen <= count_valid;
    if (count_step && board_crossing[8:0] == 9'd0)
      armed <= count_seen && count_valid;
    if (begin_now)
      armed <= 1'b0;
    if (reset) begin
      count_seen <= 1'b0;
      armed      <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Slot names
  // ------------------------------------------------------------------
  // In readout cycle i slot position p of a lane shows the scan slot of
  // windows ending 4i - p bits (mod 14) before the newest bit of the
  // verdict, where the gearbox cut its last word 2 bits before. The slot
  // is named {i, p}, and a lane whose clean slot it is aligns after
  // dropping 4i - p + 2 bits (mod 14), one per slip cycle. In slip cycle
  // k the label is the name that needs k + 1 bits, so a lane slips until
  // the label equals its phase.
  function automatic logic [3:0] slip_label(input logic [3:0] slip);
    logic [3:0] name;
    name = '0;
    for (int i = 0; i < 7; i++)
      for (int p = 0; p < 2; p++)
        if ((4 * i - p + 1 + 14) % 14 == int'(slip))
          name = {3'(i), 1'(p)};
    return name;
  endfunction

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------
  logic [5:0] cycle;
  logic [6:0] return_tap;
  logic       step_done;

  always_comb
    case (step)
      SWEEP:   step_done = cycle == 6'(POINT_CYCLES - 1) && point == 4'd15;
      RETURN:  step_done = return_tap == 7'd0;
      SLIP:    step_done = cycle == 6'(SLIP_CYCLES - 1);
      CONFIRM: step_done = cycle == 6'(POINT_CYCLES - 1);
      SEARCH:  step_done = cycle == 6'(SEARCH_CYCLES - 1);
      default: step_done = 1'b0;
    endcase

  always_ff @(posedge clk) begin
    start   <= begin_now;
    cycle   <= cycle + 6'd1;
    last    <= 1'b0;
    move    <= 1'b0;
    clear   <= 1'b0;
    verdict <= 1'b0;
    readout <= 1'b0;

    case (step)
      SWEEP: begin
        if (cycle == 6'(POINT_CYCLES - 1)) begin
          cycle <= '0;
          point <= point + 4'd1;
        end
        move    <= point != 4'd0 && cycle < 6'(MOVE_CYCLES) && !cycle[0];
        clear   <= cycle == 6'(CLEAR_CYCLE - 1);
        readout <= cycle >= 6'(READOUT_CYCLE - 1) && cycle < 6'(VERDICT_CYCLE - 1);
        label   <= (cycle == 6'(READOUT_CYCLE - 1)) ? 4'd0 : label + 4'd2;
        verdict <= cycle == 6'(VERDICT_CYCLE - 1);
      end

      RETURN: begin
        move  <= !move && return_tap != 7'd0;
        label <= slip_label(4'd0);
        if (move)
          return_tap <= return_tap - 7'd1;
      end

      SLIP:
        label <= slip_label(4'(cycle + 6'd1));

      CONFIRM: begin
        clear   <= cycle == 6'(CLEAR_CYCLE - 1);
        verdict <= cycle == 6'(CONFIRM_CYCLE - 1);
      end

      default: ;
    endcase

    if (step_done) begin
      cycle <= '0;
      step  <= (step == SEARCH) ? IDLE : step + 3'd1;
      last  <= step == SEARCH;
    end

    if (begin_now) begin
      step       <= SWEEP;
      cycle      <= '0;
      point      <= '0;
      return_tap <= 7'd120;
    end

    if (reset) begin
      step  <= IDLE;
      start <= 1'b0;
      move  <= 1'b0;
      last  <= 1'b0;
    end
  end

  assign direction      = step == RETURN;
  assign return_quarter = return_tap[6:2];
  assign return_whole   = return_tap[1:0] == 2'd0;

endmodule
