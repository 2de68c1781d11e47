`verilator_config
// ----------------------------------------------------------------------
// lint.vlt  Verilator waivers for the control unit lint
// ----------------------------------------------------------------------
// The ECP5 cell library is read only for its port lists.
lint_off -file "*/cells_bb.v"

// Unused outputs are left open by name.
lint_off -rule PINCONNECTEMPTY
