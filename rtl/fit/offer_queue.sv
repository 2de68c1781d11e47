// ----------------------------------------------------------------------
// offer_queue.sv  Offer queue ahead of one fit engine
// ----------------------------------------------------------------------
module offer_queue #(
  parameter int WIDTH = 117
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            cycle,

  input  logic [1:0]            offer_valid,
  input  logic [1:0][WIDTH-1:0] offer,

  output logic                  start_valid,
  output logic [WIDTH-1:0]      start_offer,
  output logic [4:0]            left
);

  // ----------------------------------------------------------------------
  // Start window
  // ----------------------------------------------------------------------
  // Starts stop at W0 + 12, so that an engine of seven cycles latency
  // returns every result by W0 + 19. Offers of W0 + 13 and 14 are still
  // taken and counted in left, which holds every offer not started in
  // W0 + 15.
  localparam logic [3:0] FIRST_START = 4'd3;
  localparam logic [3:0] LAST_START  = 4'd12;
  localparam logic [3:0] LAST_OFFER  = 4'd14;

  logic       open;
  logic       clear;
  logic [1:0] taken;

  assign open  = !rst && cycle >= FIRST_START && cycle <= LAST_START;
  assign clear = rst || cycle == LAST_OFFER + 4'd1;
  assign taken = offer_valid & {2{!rst && cycle >= FIRST_START && cycle <= LAST_OFFER}};

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------
  // Slot 0 offers go to bank A with a flag that a slot 1 offer of the same
  // cycle follows in bank B, so each bank takes one write per cycle.
  logic [WIDTH:0]   bank_a [16];
  logic [WIDTH-1:0] bank_b [16];
  logic [3:0]       write_a, write_b;
  logic [3:0]       read_a, read_b;
  logic [WIDTH:0]   word_a;
  logic [WIDTH-1:0] word_b;

  assign word_a = bank_a[read_a];
  assign word_b = bank_b[read_b];

  // ----------------------------------------------------------------------
  // Start choice
  // ----------------------------------------------------------------------
  // head_b: the oldest offer is the slot 1 partner of the last start
  // pending_a: bank A holds offers not yet started
  logic head_b;
  logic pending_a;
  logic take_a, take_b, bypass;
  logic write_enable_a, write_enable_b;

  assign take_b = open && head_b;
  assign take_a = open && !head_b && pending_a;
  assign bypass = open && !head_b && !pending_a && taken[0];

  assign write_enable_a = taken[0] && !bypass;
  assign write_enable_b = taken[1];

  assign start_valid = take_a || take_b || bypass;
  assign start_offer = head_b ? word_b : pending_a ? word_a[WIDTH-1:0] : offer[0];

  always_ff @(posedge clk) begin
    if (write_enable_a)
      bank_a[write_a] <= {taken[1], offer[0]};
    if (write_enable_b)
      bank_b[write_b] <= offer[1];
  end

  // ----------------------------------------------------------------------
  // Pointers and count
  // ----------------------------------------------------------------------
  logic [3:0] write_a_next;
  logic [3:0] read_a_next;

  assign write_a_next = write_a + 4'(write_enable_a);
  assign read_a_next  = read_a + 4'(take_a);

  always_ff @(posedge clk) begin
    write_a   <= write_a_next;
    read_a    <= read_a_next;
    write_b   <= write_b + 4'(write_enable_b);
    read_b    <= read_b + 4'(take_b);
    pending_a <= write_a_next != read_a_next;
    head_b    <= take_a ? word_a[WIDTH] : bypass ? taken[1] : head_b && !take_b;
    left      <= left + 5'(taken[0]) + 5'(taken[1]) - 5'(start_valid);
    if (clear) begin
      write_a   <= '0;
      read_a    <= '0;
      write_b   <= '0;
      read_b    <= '0;
      pending_a <= 1'b0;
      head_b    <= 1'b0;
      left      <= '0;
    end
  end

endmodule
