// ----------------------------------------------------------------------
// hit_lane.sv  Window store and pass image of one lane
// ----------------------------------------------------------------------
module hit_lane
  import hit_geometry::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             count,
  input  logic             run,
  input  logic             phase,
  input  logic [2:0]       position,
  input  logic [1:0]       window,

  input  logic             hit_valid,
  input  logic [3:0]       hit_age,
  input  logic             hit_fine,
  input  logic [5:0]       hit_address,
  output logic             bad_address,

  // A lane without odd layers leaves image_row[1] unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][3:0]       image_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 image_advance,
  output logic [1:0][7:0][3:0] image_first,
  output logic [1:0][7:0][3:0] image_second,
  output logic [1:0][3:0][3:0] image_flag
);

  localparam int SL        = lane_superlayer(LANE);
  localparam int LANE_SIZE = wires(SL);

  // ----------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------
  function automatic logic [5:0] address_place(int address);
    if (address >= LANE_SIZE)
      return 6'd0;
    return 6'(address_row(LANE, address) * 8 + address_column(LANE, address));
  endfunction

  logic [5:0] place_table [64];

  for (genvar address = 0; address < 64; address++) begin : places
    localparam logic [5:0] PLACE = address_place(address);
    assign place_table[address] = PLACE;
  end

  // ----------------------------------------------------------------------
  // Arrival capture
  // ----------------------------------------------------------------------
  // A hit of crossing 8n+i with age a lies k windows back, k = ceil((a-i)/8).
  // Window n-2 belongs to the pass of this window, so its hits patch the
  // image built for that pass.
  logic       capture;
  logic       address_ok;
  logic [4:0] lag;
  logic [1:0] back;

  assign capture    = run && !phase;
  assign address_ok = {1'b0, hit_address} < 7'(LANE_SIZE);
  assign lag        = {1'b0, hit_age} - {2'b0, position};
  assign back       = lag[4] || lag == 5'd0 ? 2'd0 : lag <= 5'd8 ? 2'd1 : 2'd2;

  logic       arrival;
  logic       arrival_patch;
  logic [1:0] arrival_slot;
  logic [2:0] arrival_row;
  logic [2:0] arrival_column;
  logic [3:0] arrival_time;

  always_ff @(posedge clk) begin
    arrival       <= capture && hit_valid && address_ok;
    arrival_patch <= back == 2'd2;
    arrival_slot  <= window - back;
    {arrival_row, arrival_column} <= place_table[hit_address];
    arrival_time  <= {position - hit_age[2:0], hit_fine};
    bad_address   <= capture && hit_valid && !address_ok;
  end

  // ----------------------------------------------------------------------
  // Slots of the pass
  // ----------------------------------------------------------------------
  // Window slots are the window number modulo 4. Slots 0 and 2 live in the
  // even columns, 1 and 3 in the odd columns, so the two windows of a span
  // are always read from different memories in one cycle.
  logic [1:0] first_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] second_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       first_odd;
  logic [3:0] even_address;
  logic [3:0] odd_address;

  assign first_slot   = window + 2'd1;
  assign second_slot  = window + 2'd2;
  assign first_odd    = first_slot[0];
  assign even_address = phase ? {arrival_slot[1], arrival_row}
                              : {first_odd ? second_slot[1] : first_slot[1], position};
  assign odd_address  = phase ? {arrival_slot[1], arrival_row}
                              : {first_odd ? first_slot[1] : second_slot[1], position};

  // ----------------------------------------------------------------------
  // Window store
  // ----------------------------------------------------------------------
  // Earliest time per wire and window slot, and a valid bit per slot. The
  // scan of a row clears the valid bits of the slot that the next window
  // takes over.
  logic [7:0][3:0] even_time, odd_time;
  logic [1:0][3:0] even_valid, odd_valid;

  logic            store_write;
  logic [3:0]      store_address;
  logic [7:0]      stored_hit;
  logic [7:0][3:0] stored_time;
  logic [7:0][3:0] new_time;
  logic [3:0]      old_valid;
  logic [3:0]      new_valid;

  assign store_write   = run && phase && arrival;
  assign store_address = {arrival_slot[1], arrival_row};
  assign stored_hit    = arrival_slot[0] ? odd_valid : even_valid;
  assign stored_time   = arrival_slot[0] ? odd_time : even_time;
  assign old_valid     = arrival_slot[0] ? odd_valid[arrival_column[2]] : even_valid[arrival_column[2]];
  assign new_valid     = old_valid | (4'b1 << arrival_column[1:0]);

  // Every column forms the earlier of its stored time and the new one, and
  // only the arrival's column writes it. This keeps the column select off
  // the path from the memory read to the writes.
  for (genvar column = 0; column < 8; column++) begin : earliest
    assign new_time[column] = stored_hit[column] && stored_time[column] <= arrival_time
                            ? stored_time[column] : arrival_time;
  end

  logic scrub;
  logic [3:0] scrub_address;

  assign scrub         = count && !phase;
  assign scrub_address = {first_slot[1], position};

  for (genvar column = 0; column < 8; column++) begin : time_columns
    logic [3:0] even_memory [16];
    logic [3:0] odd_memory  [16];

    initial
      for (int k = 0; k < 16; k++) begin
        even_memory[k] = '0;
        odd_memory[k]  = '0;
      end

    always_ff @(posedge clk) begin
      if (store_write && arrival_column == column && !arrival_slot[0])
        even_memory[store_address] <= new_time[column];
      if (store_write && arrival_column == column && arrival_slot[0])
        odd_memory[store_address] <= new_time[column];
    end

    assign even_time[column] = even_memory[even_address];
    assign odd_time[column]  = odd_memory[odd_address];
  end

  for (genvar half = 0; half < 2; half++) begin : valid_columns
    logic [3:0] even_memory [16];
    logic [3:0] odd_memory  [16];
    logic       store_here;

    initial
      for (int k = 0; k < 16; k++) begin
        even_memory[k] = '0;
        odd_memory[k]  = '0;
      end

    assign store_here = store_write && arrival_column[2] == half;

    always_ff @(posedge clk) begin
      if (store_here && !arrival_slot[0])
        even_memory[store_address] <= new_valid;
      else if (scrub && !first_odd)
        even_memory[scrub_address] <= '0;
      if (store_here && arrival_slot[0])
        odd_memory[store_address] <= new_valid;
      else if (scrub && first_odd)
        odd_memory[scrub_address] <= '0;
    end

    assign even_valid[half] = even_memory[even_address];
    assign odd_valid[half]  = odd_memory[odd_address];
  end

  // ----------------------------------------------------------------------
  // Scan of one row per crossing
  // ----------------------------------------------------------------------
  // Row i is read in the first cycle of crossing i, so the image of the
  // pass holds every hit that reached the store before that crossing.
  logic [7:0]      first_hit, second_hit;
  logic [7:0][3:0] first_time, second_time;

  assign first_hit   = first_odd ? odd_valid : even_valid;
  assign second_hit  = first_odd ? even_valid : odd_valid;
  assign first_time  = first_odd ? odd_time : even_time;
  assign second_time = first_odd ? even_time : odd_time;

  // ----------------------------------------------------------------------
  // First-window flags of the rows being built
  // ----------------------------------------------------------------------
  logic [1:0][3:0] early_flags;
  logic [3:0]      early_read;
  logic            scan_write;

  assign scan_write = count && !phase;

  for (genvar half = 0; half < 2; half++) begin : early_columns
    logic [3:0] memory [8];

    initial
      for (int k = 0; k < 8; k++)
        memory[k] = '0;

    always_ff @(posedge clk)
      if (scan_write)
        memory[position] <= first_hit[half * 4 +: 4];

    assign early_flags[half] = memory[arrival_row];
  end

  assign early_read = early_flags[arrival_column[2]];

  // ----------------------------------------------------------------------
  // Patch of a late hit
  // ----------------------------------------------------------------------
  // A hit of window n-2 that reaches the store after its row was scanned
  // rewrites the second-window time of its wire and the flag word that it
  // shares with its neighbour column.
  logic       patch;
  logic [1:0] partner;
  logic [3:0] patch_flags;

  assign patch   = store_write && arrival_patch;
  assign partner = {arrival_column[1], !arrival_column[0]};

  always_comb begin
    patch_flags = '0;
    patch_flags[arrival_column[0] * 2 +: 2]  = {1'b1, early_read[arrival_column[1:0]]};
    patch_flags[!arrival_column[0] * 2 +: 2] = {new_valid[partner], early_read[partner]};
  end

  // ----------------------------------------------------------------------
  // Image of the pass
  // ----------------------------------------------------------------------
  // Rows read by the sweep are registered here, next to the memories, so
  // that the long route to the finders starts at a flip-flop. The register
  // holds while the sweep holds.
  // Rows of even and odd layers are kept apart, so that the sweep reads row
  // r of both layers of a lane in one cycle. Address bit 3 is the window
  // parity: the pass built in window n is read while the next one is built
  // in the other half.
  function automatic logic [7:0] row_parities();
    logic [7:0] parity = '0;
    for (int a = 0; a < LANE_SIZE; a++)
      parity[address_row(LANE, a)] = 1'((lane_first_wire(LANE) + a) / cells(SL) % 2);
    return parity;
  endfunction

  function automatic bit has_parity(int parity);
    for (int l = parity; l < LAYERS; l += 2)
      if (lane_row_count(LANE, l) > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  localparam logic [7:0] ROW_PARITY = row_parities();

  logic [3:0]      write_address;
  logic            write_parity;
  logic [7:0][3:0] second_write;
  logic [3:0][3:0] flag_write;
  logic [7:0]      second_enable;
  logic [3:0]      flag_enable;

  assign write_address = {window[0], phase ? arrival_row : position};
  assign write_parity  = ROW_PARITY[phase ? arrival_row : position];

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      second_write[column]  = phase ? new_time[column] : second_time[column];
      second_enable[column] = scan_write || (patch && arrival_column == 3'(column));
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      flag_write[quarter]  = phase ? patch_flags
                                   : {second_hit[quarter * 2 + 1], first_hit[quarter * 2 + 1],
                                      second_hit[quarter * 2], first_hit[quarter * 2]};
      flag_enable[quarter] = scan_write || (patch && arrival_column[2:1] == 2'(quarter));
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : images
    if (has_parity(parity)) begin : image
      localparam bit SHARED = has_parity(1 - parity);

      logic            here;
      logic [7:0][3:0] first_row, second_row;
      logic [3:0][3:0] flag_row;

      assign here                 = !SHARED || write_parity == parity;
      assign image_first[parity]  = first_row;
      assign image_second[parity] = second_row;
      assign image_flag[parity]   = flag_row;

      // Each image keeps its eight time columns and four flag columns in
      // three wide memories with a write enable per column, because
      // synthesis maps every memory object on its own and 768 small ones
      // took most of the run time of the full design.
      logic [7:0][3:0] first_memory  [16];
      logic [7:0][3:0] second_memory [16];
      logic [3:0][3:0] flag_memory   [16];

      initial
        for (int k = 0; k < 16; k++) begin
          first_memory[k]  = '0;
          second_memory[k] = '0;
          flag_memory[k]   = '0;
        end

      always_ff @(posedge clk) begin
        if (here && scan_write)
          first_memory[write_address] <= first_time;
        for (int column = 0; column < 8; column++)
          if (here && second_enable[column])
            second_memory[write_address][column] <= second_write[column];
        for (int quarter = 0; quarter < 4; quarter++)
          if (here && flag_enable[quarter])
            flag_memory[write_address][quarter] <= flag_write[quarter];
      end

      always_ff @(posedge clk)
        if (image_advance) begin
          first_row  <= first_memory[image_row[parity]];
          second_row <= second_memory[image_row[parity]];
          flag_row   <= flag_memory[image_row[parity]];
        end
    end else begin : no_image
      assign image_first[parity]  = '0;
      assign image_second[parity] = '0;
      assign image_flag[parity]   = '0;
    end
  end

endmodule
