`verilator_config
// ----------------------------------------------------------------------
// lint.vlt  Verilator waivers for the link RTL lint
// ----------------------------------------------------------------------
// The ECP5 cell library is read only for its port lists.
lint_off -file "*/cells_bb.v"

// The sweep schedule counts the delay steps itself, so the tap limit flag
// of the delay cell is not used.
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/lane_rx.sv" -match "*'CFLAG'"
