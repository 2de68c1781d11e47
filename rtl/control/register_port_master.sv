// ----------------------------------------------------------------------
// register_port_master.sv  Local side of a register port to a domain
// ----------------------------------------------------------------------
module register_port_master
  import control_pkg::*;
#(
  parameter int TIMEOUT = 56
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        start,
  input  logic [1:0]  kind,
  input  logic [15:0] address,
  input  logic [31:0] data,
  input  logic [31:0] mask,
  input  logic        domain_noclock,
  input  logic        domain_reset,
  output logic        done,
  output logic [3:0]  status,
  output logic [31:0] read_data,

  // crossing into the domain
  output logic        request,
  output logic        request_tag,
  output logic [1:0]  request_kind,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [31:0] request_mask,
  input  logic        acknowledge_async,
  input  logic        acknowledge_tag_async,
  input  logic [31:0] acknowledge_data_async
);

  typedef enum logic [1:0] {IDLE, DRAIN, WAIT} state_t;

  state_t     state;
  logic [5:0] timer;
  logic       acknowledge, acknowledge_tag;
  logic       noclock_seen, reset_seen;

  // The domain state is registered before it ends a transfer, one cycle
  // after RESET_STATUS or the monitor shows it. The bank has already
  // refused an access that starts while either is set.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      noclock_seen <= 1'b0;
      reset_seen   <= 1'b0;
    end else begin
      noclock_seen <= domain_noclock;
      reset_seen   <= domain_reset;
    end

  bit_sync #(.WIDTH(2)) acknowledge_sync (
    .clk      (clock),
    .data_in  ({acknowledge_async, acknowledge_tag_async}),
    .data_out ({acknowledge, acknowledge_tag})
  );

  // The request fields are set one cycle before the request rises and
  // held until the next start. The answer data is held by the domain
  // while its acknowledge is high, so it is taken without synchronizer
  // once the acknowledge has passed its two flip-flops. It is sampled in
  // every waiting cycle, and the bank keeps it only with OK.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state           <= IDLE;
      timer           <= '0;
      done            <= 1'b0;
      status          <= ST_OK;
      read_data       <= '0;
      request         <= 1'b0;
      request_tag     <= 1'b0;
      request_kind    <= '0;
      request_address <= '0;
      request_data    <= '0;
      request_mask    <= '0;
    end else begin
      done <= 1'b0;
      if (state != IDLE)
        timer <= timer + 1'b1;

      case (state)
        IDLE:
          if (start) begin
            if (domain_noclock) begin
              done   <= 1'b1;
              status <= ST_NOCLOCK;
            end else if (domain_reset) begin
              done   <= 1'b1;
              status <= ST_RESET;
            end else begin
              state           <= DRAIN;
              timer           <= '0;
              request_tag     <= !request_tag;
              request_kind    <= kind;
              request_address <= address;
              request_data    <= data;
              request_mask    <= mask;
            end
          end

        default: begin
          if (state == DRAIN && !acknowledge)
            state <= WAIT;
          if (state == DRAIN && !acknowledge)
            request <= 1'b1;

          read_data <= acknowledge_data_async;

          if (noclock_seen || timer == 6'(TIMEOUT)) begin
            state   <= IDLE;
            request <= 1'b0;
            done    <= 1'b1;
            status  <= ST_NOCLOCK;
          end else if (reset_seen) begin
            state   <= IDLE;
            request <= 1'b0;
            done    <= 1'b1;
            status  <= ST_RESET;
          end else if (state == WAIT && acknowledge && acknowledge_tag == request_tag) begin
            state   <= IDLE;
            request <= 1'b0;
            done    <= 1'b1;
            status  <= ST_OK;
          end
        end
      endcase
    end

endmodule
