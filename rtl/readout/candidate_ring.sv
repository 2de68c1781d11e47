// ----------------------------------------------------------------------
// candidate_ring.sv  Candidate words and validity of the last passes
// ----------------------------------------------------------------------
module candidate_ring (
  input  logic        clk,

  input  logic        candidate_write,
  input  logic [5:0]  candidate_pass,
  input  logic [3:0]  candidate_index,
  input  logic [23:0] candidate_word,

  input  logic        pass_write,
  input  logic [4:0]  pass_window,
  input  logic        pass_valid,
  input  logic [4:0]  pass_candidates,

  input  logic [4:0]  info_pass,
  output logic        info_valid,
  output logic [4:0]  info_candidates,

  input  logic        read,
  input  logic [5:0]  read_pass,
  input  logic [2:0]  read_row,
  output logic [47:0] read_row_words
);

  // ----------------------------------------------------------------------
  // Candidate words
  // ----------------------------------------------------------------------
  // Even and odd candidates sit in separate EBRs at the same address, so
  // one read returns a whole candidate row.
  (* no_rw_check *) logic [23:0] even_words [512];
  (* no_rw_check *) logic [23:0] odd_words  [512];

  logic [8:0] write_address;

  assign write_address = {candidate_pass, candidate_index[3:1]};

  always_ff @(posedge clk) begin
    if (candidate_write && !candidate_index[0])
      even_words[write_address] <= candidate_word;
    if (candidate_write && candidate_index[0])
      odd_words[write_address] <= candidate_word;
    if (read)
      read_row_words <= {even_words[{read_pass, read_row}], odd_words[{read_pass, read_row}]};
  end

  // ----------------------------------------------------------------------
  // Pass validity and candidate count
  // ----------------------------------------------------------------------
  // An accept reads its pass about 21 windows after the window ends, so 32
  // entries are enough here, while the words are kept for 64 passes.
  logic [5:0] pass_info [32];

  always_ff @(posedge clk)
    if (pass_write)
      pass_info[pass_window] <= {pass_valid, pass_candidates};

  assign {info_valid, info_candidates} = pass_info[info_pass];

endmodule
