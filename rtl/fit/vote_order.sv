// ----------------------------------------------------------------------
// vote_order.sv  Acceptance, segment queues and vote bus
// ----------------------------------------------------------------------
module vote_order
  import hit_geometry::SUPERLAYERS;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [3:0]                          cycle,

  input  logic [SUPERLAYERS-1:0]              result_valid,
  input  logic [SUPERLAYERS-1:0]              result_fitted,
  input  logic [SUPERLAYERS-1:0][5:0]         result_t0,
  input  logic [SUPERLAYERS-1:0][12:0]        result_phi,
  input  logic [6:0]                          start_drops,

  output logic                                vote0_valid,
  output logic [2:0]                          vote0_superlayer,
  output logic [12:0]                         vote0_phi,
  output logic                                vote1_valid,
  output logic [2:0]                          vote1_superlayer,
  output logic [12:0]                         vote1_phi,
  output logic [11:0]                         fit_accepted,
  output logic [11:0]                         fit_bus_drops,
  output logic [11:0]                         fit_start_drops
);

  // Queue q < SUPERLAYERS holds the edge segments of superlayer q, queue
  // SUPERLAYERS + q its other segments, so the queues run in vote order.
  localparam int QUEUES = 2 * SUPERLAYERS;

  // ----------------------------------------------------------------------
  // Pass timing
  // ----------------------------------------------------------------------
  // Results of pass w leave the engines from W0 + 4 to W0 + 19 for any
  // engine latency of 1 to 5. W0 + 20 (cycle 4 again) opens the collection
  // of pass w + 1 and reads the queues of pass w.
  logic start;
  logic taking;
  logic clean;
  logic parity;

  assign start  = cycle == 4'd4;
  assign taking = !rst && (start || clean);

  always_ff @(posedge clk) begin
    clean <= taking;
    if (cycle == 4'd3)
      parity <= !parity;
    if (rst)
      parity <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Acceptance and edge test
  // ----------------------------------------------------------------------
  // The bounds are constants, and a compare written bit by bit maps to a
  // few LUTs where a relational operator takes a carry chain of its own.
  // Signed values are compared with the sign bit inverted.
  function automatic logic at_least(input logic [12:0] value, input logic [12:0] bound);
    logic greater = 1'b0;
    logic equal   = 1'b1;
    for (int b = 12; b >= 0; b--) begin
      greater = greater || (equal && value[b] && !bound[b]);
      equal   = equal && value[b] == bound[b];
    end
    return greater || equal;
  endfunction

  function automatic logic in_range(input logic [12:0] value, input logic [12:0] low,
                                    input logic [12:0] high);
    return at_least(value ^ 13'h1000, low ^ 13'h1000)
           && !at_least(value ^ 13'h1000, (high + 13'd1) ^ 13'h1000);
  endfunction

  logic [SUPERLAYERS-1:0] result_accepted;
  logic [SUPERLAYERS-1:0] result_edge;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : tests
    localparam int ZONE = int'(tsf_tables_pkg::edge_zone(sl));

    // | |PHI| - 384 | <= ZONE as two windows, one at each sector edge
    assign result_accepted[sl] = result_valid[sl] && result_fitted[sl]
                                 && in_range(13'(signed'(result_t0[sl])), 13'(tsf_tables_pkg::T0_ACCEPT_LO),
                                             13'(tsf_tables_pkg::T0_ACCEPT_HI));
    assign result_edge[sl]     = in_range(result_phi[sl], 13'(384 - ZONE), 13'(384 + ZONE))
                                 || in_range(result_phi[sl], 13'(-384 - ZONE), 13'(ZONE - 384));
  end

  // ----------------------------------------------------------------------
  // Queue lengths and write ranks
  // ----------------------------------------------------------------------
  logic [QUEUES-1:0]      arrive;
  logic [QUEUES-1:0][4:0] count;
  logic [QUEUES-1:0][4:0] current;
  logic [QUEUES-1:0]      nonempty;
  logic [QUEUES-1:0]      many;
  logic [7:0]             first_less3;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : arrivals
    assign arrive[sl]               = taking && result_accepted[sl] && result_edge[sl];
    assign arrive[SUPERLAYERS + sl] = taking && result_accepted[sl] && !result_edge[sl];
  end

  always_comb
    for (int q = 0; q < QUEUES; q++)
      current[q] = start ? 5'd0 : count[q];

  // The first queue's length is also kept less 3, which folds the offset
  // of the first read cycle into the prefix sums below.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      count[q]    <= current[q] + 5'(arrive[q]);
      nonempty[q] <= (!start && nonempty[q]) || arrive[q];
      many[q]     <= !start && (many[q] || (nonempty[q] && arrive[q]));
    end
    first_less3 <= (start ? -8'sd3 : first_less3) + 8'(arrive[0]);
  end

  logic [SUPERLAYERS-1:0]      write_enable;
  logic [SUPERLAYERS-1:0][4:0] write_address;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : ranks
    assign write_enable[sl]  = arrive[sl] || arrive[SUPERLAYERS + sl];
    assign write_address[sl] = {!result_edge[sl], result_edge[sl] ? current[sl][3:0]
                                                                  : current[SUPERLAYERS + sl][3:0]};
  end

  // ----------------------------------------------------------------------
  // Queue bases
  // ----------------------------------------------------------------------
  // offset[q] = B[q] - 2j - 1 for the read of pair j, where B[q] is the
  // number of segments in the queues ahead of q. Position 2j lies in queue q
  // when offset[q] < 0 <= offset[q + 1], at index ~offset[q]. The prefix
  // sums are balanced to four adder levels.
  logic signed [7:0] leaf   [QUEUES];
  logic signed [7:0] base   [QUEUES + 1];
  logic signed [7:0] offset [QUEUES + 1];

  always_comb begin
    logic signed [7:0] sum01, sum23, sum45, sum67, sum89, sum02, sum03, sum46, sum47, sum07;
    leaf[0] = signed'(first_less3);
    for (int q = 1; q < QUEUES; q++)
      leaf[q] = signed'(8'(count[q]));

    sum01 = leaf[0] + leaf[1];
    sum23 = leaf[2] + leaf[3];
    sum45 = leaf[4] + leaf[5];
    sum67 = leaf[6] + leaf[7];
    sum89 = leaf[8] + leaf[9];

    sum02 = sum01 + leaf[2];
    sum03 = sum01 + sum23;
    sum46 = sum45 + leaf[6];
    sum47 = sum45 + sum67;

    sum07 = sum03 + sum47;

    base[0]  = -8'sd3;
    base[1]  = leaf[0];
    base[2]  = sum01;
    base[3]  = sum02;
    base[4]  = sum03;
    base[5]  = sum03 + leaf[4];
    base[6]  = sum03 + sum45;
    base[7]  = sum03 + sum46;
    base[8]  = sum07;
    base[9]  = sum07 + leaf[8];
    base[10] = sum07 + sum89;
  end

  always_ff @(posedge clk)
    for (int q = 0; q <= QUEUES; q++)
      offset[q] <= start ? base[q] : offset[q] - 8'sd2;

  // ----------------------------------------------------------------------
  // Read positions
  // ----------------------------------------------------------------------
  // In W0 + 20 (pair 0) the bases are still being summed, so positions 0
  // and 1 come from the empty and multiple flags of the queues instead.
  logic [QUEUES:0]        none_before;
  logic [QUEUES:0]        one_before;
  logic [QUEUES:0]        below_a;
  logic [QUEUES:0]        below_b;
  logic [QUEUES-1:0]      in_a;
  logic [QUEUES-1:0]      in_b;
  logic [QUEUES-1:0][3:0] index_a;
  logic [QUEUES-1:0][3:0] index_b;
  logic                   valid_a;
  logic                   valid_b;

  assign none_before[0] = 1'b1;
  assign one_before[0]  = 1'b1;

  for (genvar q = 0; q < QUEUES; q++) begin : flags_before
    assign none_before[q + 1] = none_before[q] && !nonempty[q];
    assign one_before[q + 1]  = one_before[q] && !many[q] && (none_before[q] || !nonempty[q]);
  end

  always_comb begin
    for (int q = 0; q <= QUEUES; q++) begin
      below_a[q] = offset[q][7];
      below_b[q] = offset[q][7] || offset[q] == 8'sd0;
    end

    for (int q = 0; q < QUEUES; q++) begin
      if (start) begin
        in_a[q]    = none_before[q] && nonempty[q];
        in_b[q]    = one_before[q] && !one_before[q + 1];
        index_a[q] = 4'd0;
        index_b[q] = {3'd0, none_before[q]};
      end else begin
        in_a[q]    = below_a[q] && !below_a[q + 1];
        in_b[q]    = below_b[q] && !below_b[q + 1];
        index_a[q] = ~offset[q][3:0];
        index_b[q] = 4'd0 - offset[q][3:0];
      end
    end

    valid_a = start ? !none_before[QUEUES] : !below_a[QUEUES];
    valid_b = start ? !one_before[QUEUES] : !below_b[QUEUES];
  end

  // ----------------------------------------------------------------------
  // Queue RAMs
  // ----------------------------------------------------------------------
  // Each superlayer has one RAM per pass parity. The RAM of the pass being
  // collected writes the engine's results on port A, the other one reads
  // the two bus positions.
  logic [SUPERLAYERS-1:0][1:0]       hit_a;
  logic [SUPERLAYERS-1:0][1:0]       hit_b;
  logic [SUPERLAYERS-1:0][1:0][12:0] data_a;
  logic [SUPERLAYERS-1:0][1:0][12:0] data_b;
  logic [2*SUPERLAYERS-1:0][12:0]    picked_a;
  logic [2*SUPERLAYERS-1:0][12:0]    picked_b;

  for (genvar sl = 0; sl < SUPERLAYERS; sl++) begin : queues
    logic [4:0] read_a, read_b;

    assign read_a = in_a[sl] ? {1'b0, index_a[sl]} : {1'b1, index_a[SUPERLAYERS + sl]};
    assign read_b = in_b[sl] ? {1'b0, index_b[sl]} : {1'b1, index_b[SUPERLAYERS + sl]};

    for (genvar set = 0; set < 2; set++) begin : sets
      logic writing;

      assign writing = parity == 1'(set);

      vote_order_ram ram (
        .clk            (clk),
        .write_enable_a (writing && write_enable[sl]),
        .address_a      (writing ? write_address[sl] : read_a),
        .write_data_a   (result_phi[sl]),
        .read_data_a    (data_a[sl][set]),
        .address_b      (read_b),
        .read_data_b    (data_b[sl][set])
      );

      always_ff @(posedge clk) begin
        hit_a[sl][set] <= !writing && (in_a[sl] || in_a[SUPERLAYERS + sl]);
        hit_b[sl][set] <= !writing && (in_b[sl] || in_b[SUPERLAYERS + sl]);
      end

      assign picked_a[2*sl + set] = hit_a[sl][set] ? data_a[sl][set] : 13'd0;
      assign picked_b[2*sl + set] = hit_b[sl][set] ? data_b[sl][set] : 13'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Vote bus
  // ----------------------------------------------------------------------
  logic       read_ok;
  logic       slot_valid_a, slot_valid_b;
  logic [2:0] slot_superlayer_a, slot_superlayer_b;

  function automatic logic [2:0] superlayer_of(input logic [QUEUES-1:0] in);
    logic [2:0] number = '0;
    for (int q = 0; q < QUEUES; q++)
      if (in[q])
        number |= 3'(q % SUPERLAYERS);
    return number;
  endfunction

  always_ff @(posedge clk) begin
    if (start)
      read_ok <= clean && !rst;
    slot_valid_a      <= valid_a;
    slot_valid_b      <= valid_b;
    slot_superlayer_a <= superlayer_of(in_a);
    slot_superlayer_b <= superlayer_of(in_b);
    if (rst)
      read_ok <= 1'b0;
  end

  always_ff @(posedge clk) begin
    logic [12:0] phi_a, phi_b;
    phi_a = '0;
    phi_b = '0;
    for (int ram = 0; ram < 2 * SUPERLAYERS; ram++) begin
      phi_a |= picked_a[ram];
      phi_b |= picked_b[ram];
    end
    vote0_valid      <= read_ok && slot_valid_a && !rst;
    vote1_valid      <= read_ok && slot_valid_b && !rst;
    vote0_superlayer <= slot_superlayer_a;
    vote1_superlayer <= slot_superlayer_b;
    vote0_phi        <= phi_a;
    vote1_phi        <= phi_b;
  end

  // ----------------------------------------------------------------------
  // Pass counts
  // ----------------------------------------------------------------------
  // In W0 + 21 offset[QUEUES] holds the pass's accepted segments less 3.
  always_ff @(posedge clk) begin
    if (cycle == 4'd5) begin
      fit_accepted    <= '0;
      fit_bus_drops   <= '0;
      fit_start_drops <= '0;
      if (read_ok) begin
        fit_accepted    <= offset[QUEUES] >= 8'sd29 ? 12'd32 : 12'(offset[QUEUES] + 8'sd3);
        fit_bus_drops   <= offset[QUEUES] >= 8'sd29 ? 12'(offset[QUEUES] - 8'sd29) : 12'd0;
        fit_start_drops <= 12'(start_drops);
      end
    end
    if (rst) begin
      fit_accepted    <= '0;
      fit_bus_drops   <= '0;
      fit_start_drops <= '0;
    end
  end

endmodule
