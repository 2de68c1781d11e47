// ----------------------------------------------------------------------
// flash_control.sv  Flash transfer buffer and SPI engine
// ----------------------------------------------------------------------
module flash_control (
  input  logic        clock,
  input  logic        reset,

  // register bus side of the buffer, read data two cycles after the address
  input  logic        bus_idle,
  input  logic [6:0]  bus_address,
  input  logic        bus_write,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,

  input  logic        command_start,
  input  logic [8:0]  command_bytes,
  input  logic        command_refused,
  output logic        busy,
  output logic        last_refused,

  // SPI, mode 0, a quarter of the local clock
  output logic        flash_csn,
  output logic        flash_clock,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam logic [7:0] READ_STATUS = 8'h05;

  // ------------------------------------------------------------------
  // Buffer
  // ------------------------------------------------------------------
  // One read and one write port. The bus writes only while the engine
  // is idle, and the engine reads only while the bus is idle, so each
  // port is shared without conflict.
  // A word is never read and written in one cycle, so Yosys is told to
  // leave out its collision logic around the EBR.
  (* no_rw_check *) logic [31:0] buffer [0:127];
  logic        engine_read, engine_write;
  logic [6:0]  engine_word;
  logic [31:0] shift;
  logic [6:0]  read_address;
  logic [31:0] read_entry;
  logic [31:0] read_word;

  assign read_address = engine_read ? engine_word : bus_address;

  // The second read register is the EBR output register.
  always_ff @(posedge clock) begin
    if (engine_write)
      buffer[engine_word] <= shift;
    else if (bus_write)
      buffer[bus_address] <= bus_write_data;
    read_entry <= buffer[read_address];
    read_word  <= read_entry;
  end

  assign bus_read_data = read_word;

  // ------------------------------------------------------------------
  // Engine
  // ------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE, SELECT, LOAD, FETCH_WAIT, FETCH, SHIFT, ROTATE, STORE, DESELECT, POLL_SELECT, POLL_SHIFT
  } state_t;

  state_t     state;
  logic [8:0] total;
  logic [8:0] sent;
  logic [2:0] in_word;
  logic [1:0] quarter;
  logic [2:0] bit_count;
  logic [3:0] wait_count;
  logic       sampled;
  logic       program_or_erase;
  logic       poll_command;

  assign engine_read  = state == LOAD && bus_idle;
  assign engine_write = state == STORE;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state            <= IDLE;
      busy             <= 1'b0;
      last_refused     <= 1'b0;
      total            <= '0;
      sent             <= '0;
      in_word          <= '0;
      quarter          <= '0;
      bit_count        <= '0;
      wait_count       <= '0;
      sampled          <= 1'b0;
      program_or_erase <= 1'b0;
      poll_command     <= 1'b0;
      engine_word      <= '0;
      shift            <= '0;
      flash_csn        <= 1'b1;
      flash_clock      <= 1'b0;
      flash_mosi       <= 1'b0;
    end else begin
      if (command_refused)
        last_refused <= 1'b1;

      case (state)
        IDLE:
          if (command_start) begin
            state        <= SELECT;
            busy         <= 1'b1;
            last_refused <= 1'b0;
            total        <= command_bytes;
            sent         <= '0;
            engine_word  <= '0;
            wait_count   <= '0;
            flash_csn    <= 1'b0;
          end

        SELECT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd3)
            state <= LOAD;
        end

        LOAD:
          if (bus_idle)
            state <= FETCH_WAIT;

        FETCH_WAIT:
          state <= FETCH;

        FETCH: begin
          shift     <= read_word;
          in_word   <= '0;
          quarter   <= '0;
          bit_count <= '0;
          state     <= SHIFT;
          if (sent == 9'd0)
            program_or_erase <= read_word[31:24] == 8'h02 || read_word[31:24] == 8'h20
                                || read_word[31:24] == 8'h52 || read_word[31:24] == 8'hD8;
        end

        // Each bit takes four cycles: data out with the clock low, the
        // clock high in the third, the sample kept, then the shift.
        SHIFT, POLL_SHIFT: begin
          quarter <= quarter + 1'b1;
          case (quarter)
            2'd0: begin
              flash_clock <= 1'b0;
              flash_mosi  <= shift[31];
            end
            2'd2: begin
              flash_clock <= 1'b1;
              sampled     <= flash_miso;
            end
            2'd3: begin
              shift     <= {shift[30:0], sampled};
              bit_count <= bit_count + 1'b1;
              if (bit_count == 3'd7) begin
                if (state == SHIFT) begin
                  sent    <= sent + 1'b1;
                  in_word <= in_word + 1'b1;
                  if (sent + 1'b1 == total)
                    state <= ROTATE;
                  else if (in_word == 3'd3)
                    state <= STORE;
                end else if (poll_command)
                  poll_command <= 1'b0;
                else if (!sampled) begin
                  state      <= DESELECT;
                  wait_count <= '0;
                end
              end
            end
            default: ;
          endcase
        end

        // A last word that was sent in part keeps its unsent bytes.
        ROTATE: begin
          state <= STORE;
          case (in_word)
            3'd1:    shift <= {shift[7:0], shift[31:8]};
            3'd2:    shift <= {shift[15:0], shift[31:16]};
            3'd3:    shift <= {shift[23:0], shift[31:24]};
            default: ;
          endcase
        end

        STORE: begin
          engine_word <= engine_word + 1'b1;
          wait_count  <= '0;
          if (sent == total)
            state <= DESELECT;
          else
            state <= LOAD;
        end

        // The clock falls a cycle before the chip select rises.
        DESELECT: begin
          flash_clock <= 1'b0;
          flash_mosi  <= 1'b0;
          if (wait_count != 4'd0)
            flash_csn <= 1'b1;
          wait_count  <= wait_count + 1'b1;
          if (wait_count == 4'd15) begin
            wait_count <= '0;
            if (program_or_erase) begin
              program_or_erase <= 1'b0;
              state            <= POLL_SELECT;
              flash_csn        <= 1'b0;
            end else begin
              state <= IDLE;
              busy  <= 1'b0;
            end
          end
        end

        POLL_SELECT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd3) begin
            state        <= POLL_SHIFT;
            shift        <= {READ_STATUS, 24'd0};
            poll_command <= 1'b1;
            quarter      <= '0;
            bit_count    <= '0;
          end
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
