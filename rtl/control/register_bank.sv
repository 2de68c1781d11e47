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
  parameter int          PORT_TIMEOUT      = 56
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
  } target_t;

  function automatic target_t decode(input logic [31:0] address);
    target_t     target;
    logic [11:0] word;
    logic [5:0]  lane;
    logic [3:0]  offset;

    target = '{place: NOWHERE, access: RO, domain: 2'd0};
    word   = address[11:0];
    lane   = 6'(word[9:4]) - 6'd16;
    offset = word[3:0];

    if (address >= 32'h4000 && address < 32'h4000 + 32'd25 * 32'd512)
      target = '{place: SPY_WINDOW, access: RO, domain: 2'd0};
    else if (address[31:12] == '0)
      case (word) inside
        [12'h000:12'h004], 12'h041, 12'h043, [12'h045:12'h04A], [12'h04C:12'h04F],
        [12'h080:12'h082], [12'h090:12'h093], 12'h349, [12'h402:12'h404], 12'h500, 12'h503:
          target = '{place: LOCAL, access: RO, domain: 2'd0};
        12'h005, 12'h006, 12'h040, 12'h04B, [12'h083:12'h08E], 12'h348, 12'h400, 12'h501:
          target = '{place: LOCAL, access: RW, domain: 2'd0};
        12'h042, 12'h401, 12'h502:
          target = '{place: LOCAL, access: WO, domain: 2'd0};
        12'h044:
          target = '{place: LOCAL, access: W1C, domain: 2'd0};
        [12'h380:12'h389]:
          target = '{place: EXTENSION, access: RW, domain: 2'd0};
        [12'h540:12'h580]:
          target = '{place: FLASH_BUFFER, access: RW, domain: 2'd0};
        [12'h100:12'h28F]:
          if (offset <= 4'h5)
            target = '{place: REMOTE, access: RO, domain: lane < 6'd12 ? 2'(GEAR_LEFT) : 2'(GEAR_RIGHT)};
          else if (offset == 4'h6 && lane < 6'd24)
            target = '{place: REMOTE, access: RO, domain: 2'(CORE)};
          else if (offset >= 4'h8 && offset <= 4'hA && lane == 6'd24)
            target = '{place: REMOTE, access: RO, domain: 2'(GEAR_RIGHT)};
        [12'h300:12'h315]:
          target = '{place: REMOTE, access: RW, domain: 2'(CORE)};
        [12'h340:12'h342], 12'h38A:
          target = '{place: REMOTE, access: RO, domain: 2'(CORE)};
        12'h344, 12'h345:
          target = '{place: REMOTE, access: RO, domain: 2'(GEAR_LEFT)};
        12'h346, 12'h347:
          target = '{place: REMOTE, access: RO, domain: 2'(GEAR_RIGHT)};
        default: ;
      endcase
    return target;
  endfunction

  // ------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, DECODE, READ, ACT, PORT} step_t;

  step_t       step;
  logic [1:0]  kind;
  logic [31:0] address;
  logic [31:0] data;
  logic [31:0] mask;
  target_t     target;
  logic [11:0] word;
  logic [2:0]  start_reset;
  logic        start_noclock;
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
      target        <= '{place: NOWHERE, access: RO, domain: 2'd0};
      start_reset   <= '0;
      start_noclock <= 1'b0;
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
      if (step == DECODE)
        target <= decode(address);
    end

  // ------------------------------------------------------------------
  // Window reads, addressed from DECODE on and taken in ACT
  // ------------------------------------------------------------------
  assign spy_read_address  = address[13:0];
  assign flash_bus_address = (word >= 12'h540 && word <= 12'h580) ? 7'(word - 12'h540) : 7'd0;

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
  always_comb begin
    read_value = '0;
    case (word)
      12'h000: read_value = IDENTITY_VALUE;
      12'h001: read_value = VERSION_VALUE;
      12'h002: read_value = BUILD_VALUE;
      12'h003: read_value = {sector > 5'd23, 26'd0, sector};
      12'h004: read_value = uptime;
      12'h005: read_value = scratch;
      12'h006: read_value = {24'd0, led_control};
      12'h040: read_value = {29'd0, reset_hold};
      12'h041: read_value = {28'd0, reset_status};
      12'h043: read_value = {20'd0, recovery_state, 1'b0, count_errors, 1'b0, running,
                             pll_locked, clock_present};
      12'h044: read_value = {31'd0, clock_event};
      12'h045: read_value = {16'd0, clock_losses};
      12'h046: read_value = {16'd0, lock_failures};
      12'h047: read_value = {16'd0, late_recoveries};
      12'h048: read_value = {16'd0, phase_retries_right};
      12'h049: read_value = {16'd0, phase_retries_left};
      12'h04A: read_value = {16'd0, phase_mixed_left};
      12'h04B: read_value = {16'd0, relock_wait};
      12'h04C: read_value = {14'd0, frequency[0]};
      12'h04D: read_value = {14'd0, frequency[1]};
      12'h04E: read_value = {14'd0, frequency[2]};
      12'h04F: read_value = {14'd0, frequency[3]};
      12'h080: read_value = session_host;
      12'h081: read_value = session_board;
      12'h082: read_value = {15'd0, session_expect};
      12'h090: read_value = {16'd0, board_mac[47:32]};
      12'h091: read_value = board_mac[31:0];
      12'h092: read_value = board_ip;
      12'h093: read_value = {16'd0, BOARD_UDP_PORT};
      12'h348: read_value = {30'd0, output_enable};
      12'h349: read_value = {30'd0, output_status};
      12'h400: read_value = {19'd0, spy_before, 2'b00, spy_trigger};
      12'h402: read_value = {29'd0, spy_status};
      12'h403: read_value = {20'd0, spy_trigger_crossing};
      12'h404: read_value = {23'd0, spy_start_row};
      12'h500: read_value = {31'd0, GOLDEN};
      12'h501: read_value = {31'd0, flash_control};
      12'h503: read_value = {30'd0, flash_last_refused, flash_busy};
      default: ;
    endcase
    if (word >= 12'h083 && word <= 12'h08E)
      read_value = counter_value;
    if (target.place == EXTENSION)
      read_value = extension_read_data;
    if (target.place == FLASH_BUFFER)
      read_value = flash_bus_read_data;
  end

  // ------------------------------------------------------------------
  // Decision in ACT
  // ------------------------------------------------------------------
  logic [3:0]  act_status;
  logic [31:0] act_data;
  logic        act_write;
  logic        act_port;
  logic        flash_refused;
  logic [7:0]  flash_opcode;
  logic [23:0] flash_address;
  logic [8:0]  flash_bytes;

  assign flash_opcode  = flash_bus_read_data[31:24];
  assign flash_address = flash_bus_read_data[23:0];
  assign flash_bytes   = data[8:0];

  always_comb begin
    flash_refused = flash_bytes == 9'd0 || flash_bytes > 9'd260;
    case (flash_opcode)
      8'h60, 8'hC7, 8'h01:
        flash_refused = 1'b1;
      8'h02, 8'h20, 8'h52, 8'hD8:
        if (flash_address < 24'h400000)
          flash_refused = 1'b1;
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
        if (noclock || start_noclock)
          act_status = ST_NOCLOCK;
        else if (reset_status[target.domain] || start_reset[target.domain])
          act_status = ST_RESET;
        else if (kind != ACCESS_READ && target.access == RO)
          act_status = ST_ACCESS;
        else
          act_port = 1'b1;

      default:
        if (flash_busy && kind != ACCESS_READ && (target.place == FLASH_BUFFER || word == 12'h502))
          act_status = ST_BUSY;
        else if (kind == ACCESS_READ)
          if (target.access == WO)
            act_status = ST_ACCESS;
          else
            act_data = read_value;
        else if (kind == ACCESS_WRITE)
          if (target.access == RO)
            act_status = ST_ACCESS;
          else if (word == 12'h401 && data[0] && spy_busy)
            act_status = ST_BUSY;
          else if (word == 12'h502 && flash_refused)
            act_status = ST_ARGUMENT;
          else
            act_write = 1'b1;
        else if (target.access != RW)
          act_status = ST_ACCESS;
        else begin
          act_data  = read_value;
          act_write = 1'b1;
        end
    endcase
  end

  // ------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------
  logic        write_strobe;
  logic [31:0] merged;

  assign write_strobe = step == ACT && act_write;
  assign merged       = (read_value & ~mask) | (data & mask);

  assign extension_address    = word[3:0];
  assign extension_write      = write_strobe && target.place == EXTENSION;
  assign extension_write_data = data;
  assign extension_write_mask = mask;

  assign flash_bus_write       = write_strobe && target.place == FLASH_BUFFER;
  assign flash_bus_write_data  = merged;
  assign flash_command_start   = write_strobe && word == 12'h502;
  assign flash_command_bytes   = flash_bytes;
  assign flash_command_refused = step == ACT && target.place == LOCAL && word == 12'h502
                                 && kind == ACCESS_WRITE && act_status == ST_ARGUMENT;

  assign spy_arm    = write_strobe && word == 12'h401 && data[0];
  assign spy_disarm = write_strobe && word == 12'h401 && data[1] && !data[0];

  logic local_write;
  assign local_write = write_strobe && target.place == LOCAL;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      scratch       <= '0;
      led_control   <= '0;
      reset_hold    <= '0;
      relock_wait   <= 16'd4000;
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
  assign counter_select = step == ACT && target.place == LOCAL && word >= 12'h083 && word <= 12'h08E;

  counter_bank #(
    .COUNT (12)
  ) protocol_counters (
    .clock          (clock),
    .reset          (reset),
    .events         (protocol_events),
    .bus_select     (counter_select),
    .bus_index      (4'(word - 12'h083)),
    .bus_write      (local_write),
    .bus_write_data (merged),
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
  // Set with the reset, cleared STATUS_TAIL cycles after its release,
  // which covers the release synchronizer of the slowest domain.
  localparam int TAIL_BITS = $clog2(STATUS_TAIL + 1);

  logic [3:0]                reset_seen;
  logic [3:0][TAIL_BITS-1:0] tail;

  assign reset_seen = {eth_reset, domain_reset};

  always_ff @(posedge clock or posedge reset)
    if (reset)
      tail <= {4{TAIL_BITS'(STATUS_TAIL)}};
    else
      for (int index = 0; index < 4; index++)
        if (reset_seen[index])
          tail[index] <= TAIL_BITS'(STATUS_TAIL - 1);
        else if (tail[index] != '0)
          tail[index] <= tail[index] - 1'b1;

  always_comb
    for (int index = 0; index < 4; index++)
      reset_status[index] = reset_seen[index] || tail[index] != '0;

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
      end else if (eth_reset_left != '0)
        eth_reset_left <= eth_reset_left - 1'b1;
    end

  assign eth_reset = eth_reset_left != '0;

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
      .start                  (step == ACT && act_port && target.domain == 2'(domain)),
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
          step <= ACT;

        ACT:
          if (act_port)
            step <= PORT;
          else begin
            step             <= IDLE;
            access_done      <= 1'b1;
            access_status    <= act_status;
            access_read_data <= act_data;
          end

        default:
          if (port_done[target.domain]) begin
            step             <= IDLE;
            access_done      <= 1'b1;
            access_status    <= port_status[target.domain];
            access_read_data <= port_read_data[target.domain];
          end
      endcase
    end

endmodule
