`verilator_config
// ----------------------------------------------------------------------
// lint.vlt  Verilator waivers for the control unit lint
// ----------------------------------------------------------------------
// The ECP5 cell library is read only for its port lists.
lint_off -file "*/cells_bb.v"


// The request engine's quiet time shows only through DROP_QUIET.
lint_off -rule PINCONNECTEMPTY -file "*rtl/control/control_unit.sv" -match "*'quiet'"
