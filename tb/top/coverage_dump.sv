// ----------------------------------------------------------------------
// coverage_dump.sv  Line coverage file writer bound into tb_top
// ----------------------------------------------------------------------
/* verilator coverage_off */
module coverage_dump;
  import "DPI-C" function void coverage_write();

  // The bench destroys its context when simulate() returns, so the counts
  // are written from a final block, while the context still exists.
  final coverage_write();
endmodule

bind tb_top coverage_dump coverage ();
/* verilator coverage_on */
