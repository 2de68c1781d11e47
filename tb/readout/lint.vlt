`verilator_config
// ----------------------------------------------------------------------
// lint.vlt  Verilator waivers for the readout RTL lint
// ----------------------------------------------------------------------
// The shared geometry package holds constants for other units too.
lint_off -rule UNUSEDPARAM -file "*hit_geometry.sv"
