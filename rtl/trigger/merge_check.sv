// ----------------------------------------------------------------------
// merge_check.sv  Same-track test of a peak against a list entry
// ----------------------------------------------------------------------
// The ridge needs the entry's count at least the peak's. Entries of the
// peak's own pass came earlier in count order, so the test holds for them.
module merge_check
  import merge_pkg::*;
(
  input  probe_t entry,
  input  logic   entry_five,
  input  point_t point,
  input  logic   point_five,
  output logic   same
);

  near_t window;

  always_comb begin
    window = near(entry, point);
    same   = window.box || (window.ridge && (entry_five || !point_five));
  end

endmodule
