// ----------------------------------------------------------------------
// register_port_target.sv  Domain side of a register port
// ----------------------------------------------------------------------
module register_port_target
  import control_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // crossing from the local domain
  input  logic        request_async,
  input  logic        request_tag_async,
  input  logic [1:0]  request_kind_async,
  input  logic [15:0] request_address_async,
  input  logic [31:0] request_data_async,
  input  logic [31:0] request_mask_async,
  output logic        acknowledge,
  output logic        acknowledge_tag,
  output logic [31:0] acknowledge_data,

  // register bus of the domain, read data one cycle after bus_read
  output logic [15:0] bus_address,
  output logic        bus_read,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data
);

  typedef enum logic [1:0] {IDLE, READ, MERGE, ANSWER} state_t;

  // The synchronizer is reset with the domain, so that a request left
  // over from before a reset or a clock stop is never taken.
  logic [1:0]  request_sync;
  state_t      state;
  logic [1:0]  kind;
  logic [31:0] data, mask;
  logic        tag;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      request_sync <= '0;
    else
      request_sync <= {request_sync[0], request_async};

  always_comb begin
    bus_read       = state == READ;
    bus_write      = state == MERGE && kind != ACCESS_READ;
    bus_write_data = (kind == ACCESS_WRITE) ? data : ((bus_read_data & ~mask) | (data & mask));
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state            <= IDLE;
      kind             <= '0;
      data             <= '0;
      mask             <= '0;
      tag              <= 1'b0;
      bus_address      <= '0;
      acknowledge      <= 1'b0;
      acknowledge_tag  <= 1'b0;
      acknowledge_data <= '0;
    end else
      case (state)
        IDLE:
          if (request_sync[1] && !acknowledge) begin
            state       <= READ;
            kind        <= request_kind_async;
            data        <= request_data_async;
            mask        <= request_mask_async;
            tag         <= request_tag_async;
            bus_address <= request_address_async;
          end else if (!request_sync[1])
            acknowledge <= 1'b0;

        READ:
          state <= MERGE;

        MERGE: begin
          state            <= ANSWER;
          acknowledge_tag  <= tag;
          acknowledge_data <= (kind == ACCESS_WRITE) ? 32'd0 : bus_read_data;
        end

        default: begin
          acknowledge <= 1'b1;
          state       <= IDLE;
        end
      endcase

endmodule
