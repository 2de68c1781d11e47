// ----------------------------------------------------------------------
// readout_unit.sv  Level-1 readout of the sector board
// ----------------------------------------------------------------------
module readout_unit
  import readout_pkg::*;
  import hit_geometry::LANES;
#(
  parameter int OUTPUT_LATENCY = 36,
  parameter int EB_OFFSET      = 4,
  parameter int HEADER_DELAY   = READOUT_DELAY
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   count_valid,
  input  logic [11:0]            crossing,
  input  logic                   phase,

  input  logic [LANES-1:0]       hit_valid,
  input  logic [LANES-1:0][3:0]  hit_age,
  input  logic [LANES-1:0]       hit_fine,
  input  logic [LANES-1:0][5:0]  hit_address,

  input  logic                   l1a,
  input  logic [6:0]             l1a_tag,

  input  logic                   candidate_write,
  input  logic [5:0]             candidate_pass,
  input  logic [3:0]             candidate_index,
  input  logic [23:0]            candidate_word,
  input  logic                   pass_write,
  input  logic [4:0]             pass_window,
  input  logic                   pass_valid,
  input  logic [4:0]             pass_candidates,

  output logic                   row_strobe,
  output logic [11:0]            row_crossing,
  output logic [3:0][11:0]       row_payload,

  output logic                   lane_write,
  output logic [5:0]             lane_crossing,
  output logic [3:0][13:0]       lane_words,

  input  logic                   counter_clear,
  output logic [31:0]            accepts,
  output logic [31:0]            events,
  output logic [15:0]            overflows,
  output logic [15:0]            rule_violations,
  output logic [15:0]            tag_mismatches,
  output logic [15:0]            phase_errors,
  output logic [15:0]            invalid_events,
  output logic [15:0]            truncations,
  output logic [3:0]             max_events,
  output logic [10:0]            max_rows,
  output logic                   late_header
);

  // ----------------------------------------------------------------------
  // Port registers, taken in the first cycle of each crossing
  // ----------------------------------------------------------------------
  // Every port is dead while the unit is in reset or has no count. The
  // second cycle of the crossing does the work.
  logic                   running;
  logic                   counted;
  logic [11:0]            here;
  logic                   accept;
  logic [6:0]             tag;
  logic [LANES-1:0]       valid_in;
  logic [LANES-1:0][3:0]  age_in;
  logic [LANES-1:0]       fine_in;
  logic [LANES-1:0][5:0]  address_in;
  logic [8:0]             accepted_window;
  logic [11:0]            now;

  // An accept in crossing c takes window floor(c/8) - 21 of the orbit,
  // which ended L1_LATENCY crossings before c when c opens a window.
  localparam int WINDOWS_BACK = L1_LATENCY / 8 + 1;

  logic [8:0] window_in;

  assign window_in = crossing[11:3];

  always_ff @(posedge clk)
    if (!phase) begin
      running         <= !reset && count_valid;
      counted         <= count_valid;
      here            <= crossing;
      accepted_window <= window_in >= 9'(WINDOWS_BACK) ? window_in - 9'(WINDOWS_BACK)
                                                        : window_in + 9'(ORBIT_WINDOWS - WINDOWS_BACK);
      accept          <= l1a && !reset && count_valid;
      tag             <= l1a_tag;
      valid_in        <= hit_valid & {LANES{!reset && count_valid}};
      age_in          <= hit_age;
      fine_in         <= hit_fine;
      address_in      <= hit_address;
    end

  always_ff @(posedge clk)
    if (reset)
      now <= '0;
    else if (phase)
      now <= now + 12'd1;

  // ----------------------------------------------------------------------
  // Buffers
  // ----------------------------------------------------------------------
  logic                   span_read;
  logic [8:0]             span_address;
  logic [LANES-1:0][11:0] span_words;
  logic [9:0]             span_found;
  logic [6:0]             span_rows;
  logic                   info_valid;
  logic [4:0]             info_candidates;
  logic                   candidate_read;
  logic [5:0]             candidate_read_pass;
  logic [2:0]             candidate_read_row;
  logic [47:0]            candidate_words;

  latency_buffer latency (
    .clk            (clk),
    .reset          (!running),
    .write          (running && phase),
    .write_crossing (here[8:0]),
    .hit_valid      (valid_in),
    .hit_age        (age_in),
    .hit_fine       (fine_in),
    .hit_address    (address_in),
    .read           (span_read),
    .read_address   (span_address),
    .read_words     (span_words),
    .span_pass      (accepted_window[4:0]),
    .span_found     (span_found),
    .span_rows      (span_rows)
  );

  candidate_ring candidates (
    .clk             (clk),
    .candidate_write (candidate_write && running),
    .candidate_pass  (candidate_pass),
    .candidate_index (candidate_index),
    .candidate_word  (candidate_word),
    .pass_write      (pass_write && running),
    .pass_window     (pass_window),
    .pass_valid      (pass_valid),
    .pass_candidates (pass_candidates),
    .info_pass       (accepted_window[4:0]),
    .info_valid      (info_valid),
    .info_candidates (info_candidates),
    .read            (candidate_read),
    .read_pass       (candidate_read_pass),
    .read_row        (candidate_read_row),
    .read_row_words  (candidate_words)
  );

  // ----------------------------------------------------------------------
  // Flags of an accept
  // ----------------------------------------------------------------------
  logic       deciding;
  logic [2:0] position;
  logic [3:0] held_events;
  logic [10:0] held_rows;
  logic       tag_wrong, misplaced, rule_broken, pass_invalid, full;
  logic [7:0] since_release;

  assign deciding        = running && phase && accept;
  assign position        = here[2:0];
  assign misplaced       = position != 3'd0;
  assign tag_wrong       = tag != accepted_window[6:0];

  // The latency buffer holds nothing from before the reset, so the first
  // span row (192 + position crossings back) must follow the release.
  assign pass_invalid    = !info_valid || since_release < 8'(192) + 8'(position);

  always_ff @(posedge clk)
    if (!running)
      since_release <= '0;
    else if (phase && since_release != 8'hFF)
      since_release <= since_release + 8'd1;

  // ----------------------------------------------------------------------
  // Trigger rule history
  // ----------------------------------------------------------------------
  // Stamps of the last eight accepts that were not rule breaks. Once no
  // accept has been kept for the longest rule window none of the stamps
  // can break a rule again, so they are dropped, and a 14-bit stamp never
  // wraps onto a live one.
  localparam int QUIET = QUIET_RULES;

  logic [13:0]      rule_time;
  logic [7:0][13:0] stamps;
  logic [7:0]       stamped;
  logic [10:0]      quiet;
  logic             keep;
  logic [RULES-1:0] breaks;

  // The compares are registered in the first cycle of the crossing, when
  // the history already holds every earlier accept.
  always_ff @(posedge clk)
    for (int rule = 0; rule < RULES; rule++) begin
      logic [13:0] age;
      age          = rule_time - stamps[rule_depth(rule) - 1];
      breaks[rule] <= stamped[rule_depth(rule) - 1] && quiet != 11'(QUIET)
                      && age < 14'(rule_window(rule));
    end

  assign rule_broken = |breaks;
  assign full        = held_events == 4'(DERANDOMIZER_EVENTS);
  assign keep        = deciding && !full && !rule_broken;

  always_ff @(posedge clk)
    if (!running) begin
      rule_time <= '0;
      stamped   <= '0;
      quiet     <= 11'(QUIET);
    end else if (phase) begin
      rule_time <= rule_time + 14'd1;
      if (keep) begin
        stamps  <= {stamps[6:0], rule_time};
        stamped <= {stamped[6:0] & {7{quiet != 11'(QUIET)}}, 1'b1};
        quiet   <= 11'd1;
      end else if (quiet != 11'(QUIET)) begin
        quiet <= quiet + 11'd1;
      end
    end

  // ----------------------------------------------------------------------
  // Event descriptor
  // ----------------------------------------------------------------------
  // An accept is decided in the second cycle of its crossing and queued in
  // the first cycle of the next, so the next accept sees it in the queue.
  logic         push;
  logic [11:0]  push_start;
  event_info_t  new_event, push_event;
  logic [23:0]  l1a_count;
  logic [11:0]  last_end;
  logic [11:0]  earliest, queued_start;
  logic         empty_event, truncated;
  logic [7:0]   rows;

  assign empty_event = rule_broken || pass_invalid;
  assign truncated   = !empty_event && span_found > 10'(MAX_HITS);
  assign rows        = empty_event ? 8'd3 : 8'd3 + 8'(info_candidates[4:1]) + 8'(info_candidates[0])
                                           + 8'(span_rows);

  always_comb begin
    new_event                       = '0;
    new_event.flags[FLAG_TRUNCATED] = truncated;
    new_event.flags[FLAG_TAG]       = tag_wrong;
    new_event.flags[FLAG_PHASE]     = misplaced;
    new_event.flags[FLAG_RULE]      = rule_broken;
    new_event.flags[FLAG_INVALID]   = !rule_broken && pass_invalid;
    new_event.l1a_count             = l1a_count;
    new_event.window                = accepted_window;
    new_event.tag                   = tag;
    new_event.candidates            = empty_event ? 5'd0 : info_candidates;
    new_event.hits                  = empty_event ? 9'd0 : truncated ? 9'(MAX_HITS) : 9'(span_found);
    new_event.found                 = empty_event ? 10'd0 : span_found;
    new_event.rows                  = rows;
  end

  logic        decided, decided_full, decided_queued;
  logic [3:0]  decided_held;
  logic [10:0] decided_rows;

  always_ff @(posedge clk)
    if (!running) begin
      l1a_count <= '0;
      decided   <= 1'b0;
    end else if (phase) begin
      decided <= accept;
      if (accept)
        l1a_count <= l1a_count + 24'd1;
      decided_full   <= full;
      decided_queued <= held_events != 4'd0;
      decided_held   <= held_events;
      decided_rows   <= held_rows;
      push_event     <= new_event;
      earliest       <= now + 12'(HEADER_DELAY);
    end else begin
      decided <= 1'b0;
    end

  // H0 is due HEADER_DELAY crossings after the accept, or two crossings
  // after the previous trailer. An empty queue means the previous trailer
  // is already gone.
  assign queued_start = decided_queued && $signed(last_end + 12'd2 - earliest) > 0
                        ? last_end + 12'd2 : earliest;
  assign push         = decided && !decided_full;
  assign push_start   = queued_start;

  always_ff @(posedge clk)
    if (push)
      last_end <= queued_start + 12'(push_event.rows) - 12'd1;

  // ----------------------------------------------------------------------
  // Derandomizer and builder
  // ----------------------------------------------------------------------
  logic             build_pending, build_take, build_done;
  logic [2:0]       build_slot, build_done_slot;
  event_info_t      build_event;
  logic             slot_write;
  logic [1:0]       slot_half;
  logic [8:0]       slot_address;
  logic [1:0][47:0] slot_rows;
  logic [47:0]      row;

  derandomizer derandomizer (
    .clk             (clk),
    .phase           (phase),
    .running         (running),
    .now             (now),
    .push            (push),
    .push_start      (push_start),
    .push_event      (push_event),
    .held_events     (held_events),
    .held_rows       (held_rows),
    .build_pending   (build_pending),
    .build_slot      (build_slot),
    .build_event     (build_event),
    .build_take      (build_take),
    .build_done      (build_done),
    .build_done_slot (build_done_slot),
    .write           (slot_write),
    .write_half      (slot_half),
    .write_address   (slot_address),
    .write_rows      (slot_rows),
    .row             (row),
    .late            (late_header)
  );

  event_builder builder (
    .clk             (clk),
    .running         (running),
    .event_pending   (build_pending),
    .event_slot      (build_slot),
    .event_info      (build_event),
    .event_take      (build_take),
    .event_done      (build_done),
    .done_slot       (build_done_slot),
    .span_read       (span_read),
    .span_address    (span_address),
    .span_words      (span_words),
    .candidate_read  (candidate_read),
    .candidate_pass  (candidate_read_pass),
    .candidate_row   (candidate_read_row),
    .candidate_words (candidate_words),
    .write           (slot_write),
    .write_half      (slot_half),
    .write_address   (slot_address),
    .write_rows      (slot_rows)
  );

  // ----------------------------------------------------------------------
  // Rows out
  // ----------------------------------------------------------------------
  // The derandomizer has the row of crossing x from the first cycle of x+1.
  logic row_counted;

  always_ff @(posedge clk) begin
    row_strobe <= 1'b0;
    if (!phase) begin
      row_strobe   <= row_counted;
      row_crossing <= here;
    end else begin
      row_counted <= counted;
    end
  end

  assign row_payload = {row[11:0], row[23:12], row[35:24], row[47:36]};

  readout_lanes #(
    .OUTPUT_LATENCY (OUTPUT_LATENCY),
    .EB_OFFSET      (EB_OFFSET)
  ) lanes (
    .clk           (clk),
    .count_valid   (count_valid),
    .row_strobe    (row_strobe),
    .row_crossing  (row_crossing[5:0]),
    .row_payload   (row_payload),
    .lane_write    (lane_write),
    .lane_crossing (lane_crossing),
    .lane_words    (lane_words)
  );

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------
  // They count from the last counter clear (the local reset); a core reset
  // leaves them alone.
  always_ff @(posedge clk)
    if (counter_clear) begin
      accepts         <= '0;
      events          <= '0;
      overflows       <= '0;
      rule_violations <= '0;
      tag_mismatches  <= '0;
      phase_errors    <= '0;
      invalid_events  <= '0;
      truncations     <= '0;
      max_events      <= '0;
      max_rows        <= '0;
    end else if (decided) begin
      accepts <= accepts + 32'd1;
      if (decided_full) begin
        overflows <= overflows + 16'd1;
      end else begin
        events          <= events + 32'd1;
        rule_violations <= rule_violations + 16'(push_event.flags[FLAG_RULE]);
        tag_mismatches  <= tag_mismatches + 16'(push_event.flags[FLAG_TAG]);
        phase_errors    <= phase_errors + 16'(push_event.flags[FLAG_PHASE]);
        invalid_events  <= invalid_events + 16'(push_event.flags[FLAG_INVALID]);
        truncations     <= truncations + 16'(push_event.flags[FLAG_TRUNCATED]);
        if (decided_held + 4'd1 > max_events)
          max_events <= decided_held + 4'd1;
        if (decided_rows + 11'(push_event.rows) > max_rows)
          max_rows <= decided_rows + 11'(push_event.rows);
      end
    end

endmodule
