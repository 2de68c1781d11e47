// ----------------------------------------------------------------------
// readout_pkg.sv  Readout constants and event descriptor
// ----------------------------------------------------------------------
package readout_pkg;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------
  localparam int L1_LATENCY          = 160;
  localparam int READOUT_DELAY       = 128;
  localparam int MAX_HITS            = 351;
  localparam int DERANDOMIZER_EVENTS = 8;
  localparam int ORBIT_WINDOWS       = 448;
  localparam int SPAN_ROWS           = 31;

  localparam logic [11:0] IDLE_PAYLOAD     = 12'h2AA;
  localparam logic [3:0]  HEADER_MARK      = 4'hE;
  localparam logic [3:0]  TRAILER_MARK     = 4'hD;
  localparam logic [15:0] HIT_FILLER       = 16'hFFFF;
  localparam logic [23:0] CANDIDATE_FILLER = 24'hFFFFFF;

  localparam int FLAG_TRUNCATED = 0;
  localparam int FLAG_TAG       = 1;
  localparam int FLAG_PHASE     = 2;
  localparam int FLAG_RULE      = 3;
  localparam int FLAG_INVALID   = 4;

  // Trigger rules: at most rule_depth accepts in any rule_window
  // consecutive crossings.
  localparam int RULES       = 5;
  localparam int QUIET_RULES = 1040;

  function automatic int rule_depth(int rule);
    case (rule)
      0:       return 1;
      1:       return 2;
      2:       return 3;
      3:       return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int rule_window(int rule);
    case (rule)
      0:       return 8;
      1:       return 32;
      2:       return 112;
      3:       return 280;
      default: return QUIET_RULES;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Event descriptor, fixed at the accept
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  flags;
    logic [23:0] l1a_count;
    logic [8:0]  window;
    logic [6:0]  tag;
    logic [4:0]  candidates;
    logic [8:0]  hits;
    logic [9:0]  found;
    logic [7:0]  rows;
  } event_info_t;

  // ----------------------------------------------------------------------
  // CRC-16/CCITT-FALSE, most significant bit first
  // ----------------------------------------------------------------------
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [23:0] data);
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      logic feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

endpackage
