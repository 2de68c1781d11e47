// ----------------------------------------------------------------------
// counter_bank.sv  Saturating event counters in distributed RAM
// ----------------------------------------------------------------------
module counter_bank #(
  parameter int COUNT = 12
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [COUNT-1:0] events,

  // register bus, owns the RAM port in the cycles it selects
  input  logic             bus_select,
  input  logic [3:0]       bus_index,
  input  logic             bus_write,
  input  logic [31:0]      bus_write_data,
  output logic [31:0]      bus_read_data
);

  // Events wait in small pending counts, and one adder visits the
  // counters in turn. Events of one counter come at most once per frame,
  // far slower than a round, so a pending count never saturates. A
  // written value is loaded as it is, and the pending events are added
  // to it afterwards, so no event is lost or counted twice.
  logic [31:0] values [0:15];
  logic [1:0]  pending [COUNT];
  logic [3:0]  visit;
  logic        clearing;
  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic [32:0] sum;
  logic        visiting;

  assign read_index    = bus_select ? bus_index : visit;
  assign read_value    = values[read_index];
  assign bus_read_data = read_value;
  assign sum           = {1'b0, read_value} + 33'(pending[visit]);
  assign visiting      = !bus_select && !clearing;

  // RAM has no reset, so it is cleared by a sweep after each reset.
  always_ff @(posedge clock)
    if (bus_select && bus_write)
      values[bus_index] <= bus_write_data;
    else if (clearing)
      values[visit] <= '0;
    else if (visiting && pending[visit] != 2'd0)
      values[visit] <= sum[32] ? 32'hFFFFFFFF : sum[31:0];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      visit    <= '0;
      clearing <= 1'b1;
      for (int index = 0; index < COUNT; index++)
        pending[index] <= '0;
    end else begin
      if (!bus_select) begin
        visit <= (visit == 4'(COUNT - 1)) ? 4'd0 : visit + 1'b1;
        if (visit == 4'(COUNT - 1))
          clearing <= 1'b0;
      end

      for (int index = 0; index < COUNT; index++)
        if (visiting && visit == 4'(index))
          pending[index] <= 2'(events[index]);
        else if (events[index] && pending[index] != 2'd3)
          pending[index] <= pending[index] + 1'b1;
    end

endmodule
