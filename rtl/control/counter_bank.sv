// ----------------------------------------------------------------------
// counter_bank.sv  Saturating event counters in distributed RAM
// ----------------------------------------------------------------------
module counter_bank #(
  parameter int COUNT = 12
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [COUNT-1:0] events,

  // register bus, owns the RAM port while it holds it, from two cycles
  // after it raises bus_hold; the read data is registered
  input  logic             bus_hold,
  input  logic [3:0]       bus_index,
  input  logic             bus_write,
  input  logic [31:0]      bus_write_data,
  output logic [31:0]      bus_read_data
);

  // Events wait in small pending counts, and one adder visits the
  // counters in turn, reading a counter in one cycle, adding in the next
  // and writing in the third. Events of one counter come at most once per frame,
  // far slower than a round, so a pending count never saturates. A
  // written value is loaded as it is, and the pending events are added
  // to it afterwards, so no event is lost or counted twice.
  logic [31:0] values [0:15];
  logic [1:0]  pending [COUNT];
  logic [3:0]  visit;
  logic        clearing;
  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic        taking;
  logic        adding;
  logic        storing;
  logic [31:0] taken_value;
  logic [1:0]  taken_pending;
  logic [32:0] sum;
  logic [31:0] stored_value;

  assign read_index    = bus_hold ? bus_index : visit;
  assign read_value    = values[read_index];

  always_ff @(posedge clock)
    bus_read_data <= read_value;
  assign taking        = !bus_hold && !clearing && !adding && !storing;
  assign sum           = {1'b0, taken_value} + 33'(taken_pending);

  // RAM has no reset, so it is cleared by a sweep after each reset.
  always_ff @(posedge clock)
    if (bus_hold && bus_write)
      values[bus_index] <= bus_write_data;
    else if (clearing)
      values[visit] <= '0;
    else if (storing)
      values[visit] <= stored_value;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      visit         <= '0;
      clearing      <= 1'b1;
      adding        <= 1'b0;
      storing       <= 1'b0;
      taken_value   <= '0;
      taken_pending <= '0;
      stored_value  <= '0;
      for (int index = 0; index < COUNT; index++)
        pending[index] <= '0;
    end else begin
      if (clearing) begin
        visit <= (visit == 4'(COUNT - 1)) ? 4'd0 : visit + 1'b1;
        if (visit == 4'(COUNT - 1))
          clearing <= 1'b0;
      end else if (taking) begin
        adding        <= 1'b1;
        taken_value   <= read_value;
        taken_pending <= pending[visit];
      end else if (adding) begin
        adding       <= 1'b0;
        storing      <= taken_pending != 2'd0;
        stored_value <= sum[32] ? 32'hFFFFFFFF : sum[31:0];
        if (taken_pending == 2'd0)
          visit <= (visit == 4'(COUNT - 1)) ? 4'd0 : visit + 1'b1;
      end else if (storing) begin
        storing <= 1'b0;
        visit   <= (visit == 4'(COUNT - 1)) ? 4'd0 : visit + 1'b1;
      end

      for (int index = 0; index < COUNT; index++)
        if (taking && visit == 4'(index))
          pending[index] <= 2'(events[index]);
        else if (events[index] && pending[index] != 2'd3)
          pending[index] <= pending[index] + 1'b1;
    end

endmodule
