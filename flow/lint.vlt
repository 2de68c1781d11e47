`verilator_config
// ----------------------------------------------------------------------
// lint.vlt  Verilator waivers for the design lint
// ----------------------------------------------------------------------
// The ECP5 cell library is read only for its port lists.
lint_off -file "*/cells_bb.v"

// Unused primitive outputs are left open by name.
lint_off -rule PINCONNECTEMPTY

// The table package carries every table of the model, and the RTL reads
// only some of them.
lint_off -rule UNUSEDPARAM -file "*rtl/generated/tsf_tables_pkg.sv"
