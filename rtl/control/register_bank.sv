// ----------------------------------------------------------------------
// register_bank.sv  Local registers, decode and domain register ports
// ----------------------------------------------------------------------
module register_bank
  import control_pkg::*;
#(
  parameter logic [31:0] VERSION_VALUE     = 32'h0001_0000,
  parameter logic [31:0] BUILD_VALUE       = 32'h0,
  parameter bit          GOLDEN            = 1'b0,
  parameter int          CYCLES_PER_SECOND = 125_000_000,
  parameter int          ETH_RESET_CYCLES  = 1024,
  parameter int          STATUS_TAIL       = 8,
  parameter int          PORT_TIMEOUT      = 54,
  parameter int          RELOCK_WAIT       = 4000
) (
  input  logic        clock,
  input  logic        reset,

  // engine
  input  logic        access_start,
  input  logic [1:0]  access_kind,
  input  logic [31:0] access_address,
  input  logic [31:0] access_data,
  input  logic [31:0] access_mask,
  output logic        access_done,
  output logic [3:0]  access_status,
  output logic [31:0] access_read_data,
  output logic        access_active,

  // board
  input  logic [4:0]  sector,
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  output logic [7:0]  led_control,

  // session state and protocol events
  input  logic [31:0] session_host,
  input  logic [31:0] session_board,
  input  logic [16:0] session_expect,
  input  logic [11:0] protocol_events,
  input  logic        reply_start,
  input  logic        tx_done,

  // clocks and resets
  input  logic        clock_present,
  input  logic        pll_locked,
  input  logic        running,
  input  logic [3:0]  recovery_state,
  input  logic [2:0]  count_errors,
  input  logic [15:0] clock_losses,
  input  logic [15:0] lock_failures,
  input  logic [15:0] late_recoveries,
  input  logic [15:0] phase_retries_right,
  input  logic [15:0] phase_retries_left,
  input  logic [15:0] phase_mixed_left,
  input  logic [2:0]  domain_reset,
  input  logic [17:0] frequency [4],
  output logic [2:0]  reset_hold,
  output logic [15:0] relock_wait,
  output logic        eth_reset,

  // outputs
  output logic [1:0]  output_enable,
  input  logic [1:0]  output_status,

  // readout counters, held outside
  output logic [3:0]  extension_address,
  output logic        extension_write,
  output logic [31:0] extension_write_data,
  output logic [31:0] extension_write_mask,
  input  logic [31:0] extension_read_data,

  // spy buffer
  output logic [10:0] spy_control,
  output logic        spy_arm,
  output logic        spy_disarm,
  input  logic        spy_busy,
  input  logic [2:0]  spy_status,
  input  logic [11:0] spy_trigger_crossing,
  input  logic [8:0]  spy_start_row,
  output logic [13:0] spy_read_address,
  input  logic [12:0] spy_read_data,

  // image control
  output logic        flash_write_protect_off,
  output logic [6:0]  flash_bus_address,
  output logic        flash_bus_write,
  output logic [31:0] flash_bus_write_data,
  input  logic [31:0] flash_bus_read_data,
  output logic        flash_command_start,
  output logic [8:0]  flash_command_bytes,
  output logic        flash_command_refused,
  input  logic        flash_busy,
  input  logic        flash_last_refused,

  // domain register ports: core, gear left, gear right
  output logic [2:0]       port_request,
  output logic [2:0]       port_request_tag,
  output logic [2:0][1:0]  port_request_kind,
  output logic [2:0][15:0] port_request_address,
  output logic [2:0][31:0] port_request_data,
  output logic [2:0][31:0] port_request_mask,
  input  logic [2:0]       port_acknowledge,
  input  logic [2:0]       port_acknowledge_tag,
  input  logic [2:0][31:0] port_acknowledge_data
);

  localparam int CORE       = 0;
  localparam int GEAR_LEFT  = 1;
  localparam int GEAR_RIGHT = 2;

  typedef enum logic [2:0] {NOWHERE, LOCAL, EXTENSION, FLASH_BUFFER, SPY_WINDOW, REMOTE} place_t;
  typedef enum logic [1:0] {RO, RW, WO, W1C} access_t;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------
  typedef struct packed {
    place_t     place;
    access_t    access;
    logic [1:0] domain;
    logic       counter;
    logic       flash_command;
    logic       spy_command;
  } target_t;

  // The decode is an if chain over targets built by target_of, because
  // Icarus (four-state run) parses neither struct patterns nor case inside.
  function automatic target_t target_of(input place_t place, input access_t access,
                                        input logic [1:0] domain = 2'd0);
    target_of        = '0;
    target_of.place  = place;
    target_of.access = access;
    target_of.domain = domain;
  endfunction

  function automatic logic between(input logic [11:0] word, input logic [11:0] low,
                                  input logic [11:0] high);
    return word >= low && word <= high;
  endfunction

  function automatic target_t decode(input logic [31:0] address);
    target_t     target;
    logic [11:0] word;
    logic [5:0]  lane;
    logic [3:0]  offset;

    target = target_of(NOWHERE, RO);
    word   = address[11:0];
    lane   = 6'(word[9:4]) - 6'd16;
    offset = word[3:0];

    if (address >= 32'h4000 && address < 32'h4000 + 32'd25 * 32'd512)
      target = target_of(SPY_WINDOW, RO);
    else if (address[31:12] == '0) begin
      if (between(word, 12'h000, 12'h004) || word == 12'h041 || word == 12'h043
          || between(word, 12'h045, 12'h04A) || between(word, 12'h04C, 12'h04F)
          || between(word, 12'h080, 12'h082) || between(word, 12'h090, 12'h093) || word == 12'h349
          || between(word, 12'h402, 12'h404) || word == 12'h500 || word == 12'h503)
        target = target_of(LOCAL, RO);
      else if (word == 12'h005 || word == 12'h006 || word == 12'h040 || word == 12'h04B
               || word == 12'h348 || word == 12'h400 || word == 12'h501)
        target = target_of(LOCAL, RW);
      else if (between(word, 12'h083, 12'h08E)) begin
        target         = target_of(LOCAL, RW);
        target.counter = 1'b1;
      end else if (word == 12'h042)
        target = target_of(LOCAL, WO);
      else if (word == 12'h401) begin
        target             = target_of(LOCAL, WO);
        target.spy_command = 1'b1;
      end else if (word == 12'h502) begin
        target               = target_of(LOCAL, WO);
        target.flash_command = 1'b1;
      end else if (word == 12'h044)
        target = target_of(LOCAL, W1C);
      else if (between(word, 12'h380, 12'h389))
        target = target_of(EXTENSION, RW);
      else if (between(word, 12'h540, 12'h580))
        target = target_of(FLASH_BUFFER, RW);
      else if (between(word, 12'h100, 12'h28F)) begin
        if (offset <= 4'h5)
          target = target_of(REMOTE, RO, lane < 6'd12 ? 2'(GEAR_LEFT) : 2'(GEAR_RIGHT));
        else if (offset == 4'h6 && lane < 6'd24)
          target = target_of(REMOTE, RO, 2'(CORE));
        else if (offset >= 4'h8 && offset <= 4'hA && lane == 6'd24)
          target = target_of(REMOTE, RO, 2'(GEAR_RIGHT));
      end else if (between(word, 12'h300, 12'h315))
        target = target_of(REMOTE, RW, 2'(CORE));
      else if (between(word, 12'h340, 12'h342) || word == 12'h38A)
        target = target_of(REMOTE, RO, 2'(CORE));
      else if (word == 12'h344 || word == 12'h345)
        target = target_of(REMOTE, RO, 2'(GEAR_LEFT));
      else if (word == 12'h346 || word == 12'h347)
        target = target_of(REMOTE, RO, 2'(GEAR_RIGHT));
    end
    return target;
  endfunction

  // ------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, DECODE, READ, SETTLE, ACT, FINISH, PORT} step_t;

  step_t       step;
  logic [1:0]  kind;
  logic [31:0] address;
  logic [31:0] data;
  logic [31:0] mask;
  target_t     target;
  logic [11:0] word;
  logic [2:0]  start_reset;
  logic        start_noclock;
  logic        counter_write;
  logic [31:0] counter_write_data;
  logic [2:0]  settle_reset;
  logic        settle_noclock;
  logic [3:0]  counter_index;
  logic [3:0]  reset_status;
  logic        noclock;

  assign noclock = !clock_present || !pll_locked;

  assign word          = address[11:0];
  assign access_active = step != IDLE;

  // The engine holds its request fields until done, and these copies
  // keep the bank independent of that.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      kind          <= '0;
      address       <= '0;
      data          <= '0;
      mask          <= '0;
      target        <= target_of(NOWHERE, RO);
      counter_index <= '0;
      start_reset    <= '0;
      start_noclock  <= 1'b0;
      settle_reset   <= '0;
      settle_noclock <= 1'b0;
    end else begin
      // The domain state is taken in the cycle in which execute starts
      // the access, so that the first cycle after RESET_STATUS clears
      // is the first that gets through.
      if (step == IDLE && access_start) begin
        start_reset   <= reset_status[2:0];
        start_noclock <= noclock;
        kind          <= access_kind;
        address       <= access_address;
        data          <= access_data;
        mask          <= (access_kind == ACCESS_RMW) ? access_mask : 32'hFFFFFFFF;
      end
      if (step == DECODE) begin
        target        <= decode(address);
        counter_index <= 4'(word - 12'h083);
      end

      // A reset or clock loss after the start is seen again before ACT,
      // and any later one by the port itself.
      if (step == SETTLE) begin
        settle_reset   <= reset_status[2:0];
        settle_noclock <= noclock;
      end
    end

  // ------------------------------------------------------------------
  // Window reads, addressed from DECODE on and taken by SETTLE
  // ------------------------------------------------------------------
  assign spy_read_address = address[13:0];

  always_ff @(posedge clock or posedge reset)
    if (reset)
      flash_bus_address <= '0;
    else if (step == IDLE && access_start)
      flash_bus_address <= (access_address[11:0] >= 12'h540 && access_address[11:0] <= 12'h580)
                           ? 7'(access_address[11:0] - 12'h540) : 7'd0;

  // ------------------------------------------------------------------
  // Local registers
  // ------------------------------------------------------------------
  logic [31:0] scratch;
  logic [1:0]  spy_trigger;
  logic [8:0]  spy_before;
  logic        flash_control;
  logic        clock_event;
  logic [31:0] uptime;
  logic        counter_select;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  assign spy_control             = {spy_before, spy_trigger};
  assign flash_write_protect_off = flash_control;

  // ------------------------------------------------------------------
  // Read multiplexer
  // ------------------------------------------------------------------
  // The registers are read in two steps: each block of sixteen words is
  // selected by the low address bits into a register in READ, and the
  // block in SETTLE.
  logic [31:0] block_value [5];
  logic [2:0]  block;

  always_ff @(posedge clock) begin
    for (int index = 0; index < 5; index++)
      block_value[index] <= '0;

    case (word[3:0])
      4'h0: block_value[0] <= IDENTITY_VALUE;
      4'h1: block_value[0] <= VERSION_VALUE;
      4'h2: block_value[0] <= BUILD_VALUE;
      4'h3: block_value[0] <= {sector > 5'd23, 26'd0, sector};
      4'h4: block_value[0] <= uptime;
      4'h5: block_value[0] <= scratch;
      4'h6: block_value[0] <= {24'd0, led_control};
      default: ;
    endcase

    case (word[3:0])
      4'h0: block_value[1] <= {29'd0, reset_hold};
      4'h1: block_value[1] <= {28'd0, reset_status};
      4'h3: block_value[1] <= {20'd0, recovery_state, 1'b0, count_errors, 1'b0, running,
                               pll_locked, clock_present};
      4'h4: block_value[1] <= {31'd0, clock_event};
      4'h5: block_value[1] <= {16'd0, clock_losses};
      4'h6: block_value[1] <= {16'd0, lock_failures};
      4'h7: block_value[1] <= {16'd0, late_recoveries};
      4'h8: block_value[1] <= {16'd0, phase_retries_right};
      4'h9: block_value[1] <= {16'd0, phase_retries_left};
      4'hA: block_value[1] <= {16'd0, phase_mixed_left};
      4'hB: block_value[1] <= {16'd0, relock_wait};
      4'hC: block_value[1] <= {14'd0, frequency[0]};
      4'hD: block_value[1] <= {14'd0, frequency[1]};
      4'hE: block_value[1] <= {14'd0, frequency[2]};
      4'hF: block_value[1] <= {14'd0, frequency[3]};
      default: ;
    endcase

    case (word[3:0])
      4'h0: block_value[2] <= session_host;
      4'h1: block_value[2] <= session_board;
      4'h2: block_value[2] <= {15'd0, session_expect};
      default: ;
    endcase

    case (word[3:0])
      4'h0: block_value[3] <= {16'd0, board_mac[47:32]};
      4'h1: block_value[3] <= board_mac[31:0];
      4'h2: block_value[3] <= board_ip;
      4'h3: block_value[3] <= {16'd0, BOARD_UDP_PORT};
      default: ;
    endcase

    case (word[3:0])
      4'h8: block_value[4] <= {30'd0, output_enable};
      4'h9: block_value[4] <= {30'd0, output_status};
      4'h0: block_value[4] <= (word[11:8] == 4'h4) ? {19'd0, spy_before, 2'b00, spy_trigger}
                                                    : {31'd0, GOLDEN};
      4'h1: block_value[4] <= {31'd0, flash_control};
      4'h2: block_value[4] <= {29'd0, spy_status};
      4'h3: block_value[4] <= (word[11:8] == 4'h4) ? {20'd0, spy_trigger_crossing}
                                                    : {30'd0, flash_last_refused, flash_busy};
      4'h4: block_value[4] <= {23'd0, spy_start_row};
      default: ;
    endcase

    case (word[11:4])
      8'h00:               block <= 3'd0;
      8'h04:               block <= 3'd1;
      8'h08:               block <= 3'd2;
      8'h09:               block <= 3'd3;
      8'h34, 8'h40, 8'h50: block <= 3'd4;
      default:             block <= 3'd5;
    endcase
  end

  always_comb begin
    read_value = (block < 3'd5) ? block_value[block] : 32'd0;
    if (target.counter)
      read_value = counter_value;
    if (target.place == EXTENSION)
      read_value = extension_read_data;
    if (target.place == FLASH_BUFFER)
      read_value = flash_bus_read_data;
  end

  // The read value and the flash command check are registered in SETTLE,
  // the decision in ACT, and the writes take effect in FINISH.
  logic [31:0] read_held;

  always_ff @(posedge clock)
    if (step == SETTLE)
      read_held <= read_value;

  // ------------------------------------------------------------------
  // Decision in ACT
  // ------------------------------------------------------------------
  logic [3:0]  act_status;
  logic [31:0] act_data;
  logic        act_write;
  logic        act_port;
  logic        flash_refused;
  logic [8:0]  flash_bytes;

  assign flash_bytes = data[8:0];

  always_ff @(posedge clock)
    if (step == SETTLE) begin
      flash_refused <= flash_bytes == 9'd0 || flash_bytes > 9'd260;
      case (flash_bus_read_data[31:24])
        8'h60, 8'hC7, 8'h01:
          flash_refused <= 1'b1;
        8'h02, 8'h20, 8'h52, 8'hD8:
          if (flash_bus_read_data[23:22] == 2'b00)
            flash_refused <= 1'b1;
        default: ;
      endcase
    end

  always_comb begin
    act_status = ST_OK;
    act_data   = '0;
    act_write  = 1'b0;
    act_port   = 1'b0;
    case (target.place)
      NOWHERE:
        act_status = ST_ADDRESS;

      SPY_WINDOW:
        if (kind != ACCESS_READ)
          act_status = ST_ACCESS;
        else if (spy_busy)
          act_status = ST_BUSY;
        else
          act_data = {19'd0, spy_read_data};

      REMOTE:
        if (start_noclock || settle_noclock)
          act_status = ST_NOCLOCK;
        else if (start_reset[target.domain] || settle_reset[target.domain])
          act_status = ST_RESET;
        else if (kind != ACCESS_READ && target.access == RO)
          act_status = ST_ACCESS;
        else
          act_port = 1'b1;

      default:
        if (flash_busy && kind != ACCESS_READ && (target.place == FLASH_BUFFER || target.flash_command))
          act_status = ST_BUSY;
        else if (kind == ACCESS_READ)
          if (target.access == WO)
            act_status = ST_ACCESS;
          else
            act_data = read_held;
        else if (kind == ACCESS_WRITE)
          if (target.access == RO)
            act_status = ST_ACCESS;
          else if (target.spy_command && data[0] && spy_busy)
            act_status = ST_BUSY;
          else if (target.flash_command && flash_refused)
            act_status = ST_ARGUMENT;
          else
            act_write = 1'b1;
        else if (target.access != RW)
          act_status = ST_ACCESS;
        else begin
          act_data  = read_held;
          act_write = 1'b1;
        end
    endcase
  end

  logic [3:0]  decided_status;
  logic [31:0] decided_data;
  logic        decided_write;
  logic        decided_port;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      decided_status     <= ST_OK;
      decided_data       <= '0;
      decided_write      <= 1'b0;
      decided_port       <= 1'b0;
      counter_write      <= 1'b0;
      counter_write_data <= '0;
    end else begin
      counter_write <= step == ACT && act_write && target.counter;
      if (step == ACT) begin
        decided_status     <= act_status;
        decided_data       <= act_data;
        decided_write      <= act_write;
        decided_port       <= act_port;
        counter_write_data <= (read_held & ~mask) | (data & mask);
      end
    end

  // ------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------
  logic        write_strobe;
  logic [31:0] merged;

  assign write_strobe = step == FINISH && decided_write;
  assign merged       = (read_held & ~mask) | (data & mask);

  assign extension_address    = word[3:0];
  assign extension_write      = write_strobe && target.place == EXTENSION;
  assign extension_write_data = data;
  assign extension_write_mask = mask;

  assign flash_bus_write       = write_strobe && target.place == FLASH_BUFFER;
  assign flash_bus_write_data  = merged;
  assign flash_command_start   = write_strobe && target.flash_command;
  assign flash_command_bytes   = flash_bytes;
  assign flash_command_refused = step == FINISH && target.flash_command
                                 && kind == ACCESS_WRITE && decided_status == ST_ARGUMENT;

  assign spy_arm    = write_strobe && target.spy_command && data[0];
  assign spy_disarm = write_strobe && target.spy_command && data[1] && !data[0];

  logic local_write;
  assign local_write = write_strobe && target.place == LOCAL;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      scratch       <= '0;
      led_control   <= '0;
      reset_hold    <= '0;
      relock_wait   <= 16'(RELOCK_WAIT);
      output_enable <= 2'b11;
      spy_trigger   <= '0;
      spy_before    <= '0;
      flash_control <= 1'b0;
    end else begin
      if (local_write)
        case (word)
          12'h005: scratch       <= merged;
          12'h006: led_control   <= merged[7:0];
          12'h040: reset_hold    <= merged[2:0];
          12'h04B: relock_wait   <= merged[15:0];
          12'h348: output_enable <= merged[1:0];
          12'h400: begin
            spy_trigger <= merged[1:0];
            spy_before  <= merged[12:4];
          end
          12'h501: flash_control <= merged[0];
          default: ;
        endcase
    end

  // ------------------------------------------------------------------
  // Protocol counters
  // ------------------------------------------------------------------
  // The bank holds the counter RAM from the start of every access, two
  // cycles before its registered read in READ, to its write in FINISH, so
  // that a visit under way has written its counter and no pending event
  // is added in between.
  assign counter_select = (step == IDLE && access_start) || step == DECODE
                          || ((step == READ || step == SETTLE || step == ACT || step == FINISH)
                              && target.counter);

  counter_bank #(
    .COUNT (12)
  ) protocol_counters (
    .clock          (clock),
    .reset          (reset),
    .events         (protocol_events),
    .bus_hold       (counter_select),
    .bus_index      (counter_index),
    .bus_write      (counter_write),
    .bus_write_data (counter_write_data),
    .bus_read_data  (counter_value)
  );

  // ------------------------------------------------------------------
  // Clock events, W1C
  // ------------------------------------------------------------------
  // A loss in the cycle of a clearing write keeps the bit set.
  logic present_before;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      present_before <= 1'b0;
      clock_event    <= 1'b0;
    end else begin
      present_before <= clock_present;
      if (present_before && !clock_present)
        clock_event <= 1'b1;
      else if (local_write && word == 12'h044 && data[0])
        clock_event <= 1'b0;
    end

  // ------------------------------------------------------------------
  // Uptime
  // ------------------------------------------------------------------
  logic [$clog2(CYCLES_PER_SECOND)-1:0] second_cycles;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      second_cycles <= '0;
      uptime        <= '0;
    end else if (second_cycles == $bits(second_cycles)'(CYCLES_PER_SECOND - 1)) begin
      second_cycles <= '0;
      uptime        <= (uptime == 32'hFFFFFFFF) ? uptime : uptime + 1'b1;
    end else
      second_cycles <= second_cycles + 1'b1;

  // ------------------------------------------------------------------
  // Reset status
  // ------------------------------------------------------------------
  // Set in the cycle in which the reset rises and cleared STATUS_TAIL
  // cycles after the cycle in which it falls, which covers the release
  // synchronizer of the slowest domain.
  localparam int TAIL_BITS = $clog2(STATUS_TAIL + 1);

  logic [3:0]                reset_seen;
  logic [3:0][TAIL_BITS-1:0] tail;
  logic [3:0]                tail_busy;

  assign reset_seen   = {eth_reset, domain_reset};
  assign reset_status = reset_seen | tail_busy;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tail      <= {4{TAIL_BITS'(STATUS_TAIL)}};
      tail_busy <= '1;
    end else
      for (int index = 0; index < 4; index++)
        if (reset_seen[index]) begin
          tail[index]      <= TAIL_BITS'(STATUS_TAIL);
          tail_busy[index] <= 1'b1;
        end else if (tail[index] != '0) begin
          tail[index]      <= tail[index] - 1'b1;
          tail_busy[index] <= tail[index] != TAIL_BITS'(1);
        end else
          tail_busy[index] <= 1'b0;

  // ------------------------------------------------------------------
  // Ethernet reset after the reply has left
  // ------------------------------------------------------------------
  localparam int ETH_BITS = $clog2(ETH_RESET_CYCLES + 1);

  logic                eth_reset_armed, eth_reset_sending;
  logic [ETH_BITS-1:0] eth_reset_left;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      eth_reset_armed   <= 1'b0;
      eth_reset_sending <= 1'b0;
      eth_reset_left    <= '0;
      eth_reset         <= 1'b0;
    end else begin
      if (local_write && word == 12'h042 && data[0])
        eth_reset_armed <= 1'b1;
      if (eth_reset_armed && reply_start) begin
        eth_reset_armed   <= 1'b0;
        eth_reset_sending <= 1'b1;
      end
      if (eth_reset_sending && tx_done) begin
        eth_reset_sending <= 1'b0;
        eth_reset_left    <= ETH_BITS'(ETH_RESET_CYCLES);
        eth_reset         <= 1'b1;
      end else if (eth_reset_left != '0) begin
        eth_reset_left <= eth_reset_left - 1'b1;
        eth_reset      <= eth_reset_left != ETH_BITS'(1);
      end
    end


  // ------------------------------------------------------------------
  // Domain register ports
  // ------------------------------------------------------------------
  logic [2:0]        port_done;
  logic [2:0][3:0]   port_status;
  logic [2:0][31:0]  port_read_data;

  for (genvar domain = 0; domain < 3; domain++) begin : port
    register_port_master #(
      .TIMEOUT (PORT_TIMEOUT)
    ) master (
      .clock                  (clock),
      .reset                  (reset),
      .start                  (step == FINISH && decided_port && target.domain == 2'(domain)),
      .kind                   (kind),
      .address                (address[15:0]),
      .data                   (data),
      .mask                   (mask),
      .domain_noclock         (noclock),
      .domain_reset           (reset_status[domain]),
      .done                   (port_done[domain]),
      .status                 (port_status[domain]),
      .read_data              (port_read_data[domain]),
      .request                (port_request[domain]),
      .request_tag            (port_request_tag[domain]),
      .request_kind           (port_request_kind[domain]),
      .request_address        (port_request_address[domain]),
      .request_data           (port_request_data[domain]),
      .request_mask           (port_request_mask[domain]),
      .acknowledge_async      (port_acknowledge[domain]),
      .acknowledge_tag_async  (port_acknowledge_tag[domain]),
      .acknowledge_data_async (port_acknowledge_data[domain])
    );
  end

  // ------------------------------------------------------------------
  // Step sequence and answer
  // ------------------------------------------------------------------
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      step             <= IDLE;
      access_done      <= 1'b0;
      access_status    <= ST_OK;
      access_read_data <= '0;
    end else begin
      access_done <= 1'b0;
      case (step)
        IDLE:
          if (access_start)
            step <= DECODE;

        DECODE:
          step <= READ;

        READ:
          step <= SETTLE;

        SETTLE:
          step <= ACT;

        ACT:
          step <= FINISH;

        FINISH:
          if (decided_port)
            step <= PORT;
          else begin
            step             <= IDLE;
            access_done      <= 1'b1;
            access_status    <= decided_status;
            access_read_data <= decided_data;
          end

        default:
          if (port_done[target.domain]) begin
            step             <= IDLE;
            access_done      <= 1'b1;
            access_status    <= port_status[target.domain];
            access_read_data <= (port_status[target.domain] == ST_OK) ? port_read_data[target.domain] : '0;
          end
      endcase
    end

endmodule
