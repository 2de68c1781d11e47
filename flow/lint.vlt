`verilator_config
// ----------------------------------------------------------------------
// lint.vlt  Verilator waivers for the design lint
// ----------------------------------------------------------------------
// The ECP5 cell library is read only for its port lists.
lint_off -file "*/cells_bb.v"

// The table package carries every table of the model, and the RTL reads
// only some of them.
lint_off -rule UNUSEDPARAM -file "*rtl/generated/tsf_tables_pkg.sv"

// ----------------------------------------------------------------------
// Open pins of ECP5 primitives
// ----------------------------------------------------------------------
// Each waiver names the file and the pin, so that an open pin of a
// project module is still reported.

// PLL outputs not used
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/crossing_pll.sv" -match "*'CLKOS2'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/crossing_pll.sv" -match "*'CLKOS3'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/crossing_pll.sv" -match "*'INTLOCK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/crossing_pll.sv" -match "*'REFCLK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/crossing_pll.sv" -match "*'CLKINTFB'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/local_pll.sv"    -match "*'CLKOS'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/local_pll.sv"    -match "*'CLKOS2'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/local_pll.sv"    -match "*'CLKOS3'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/local_pll.sv"    -match "*'INTLOCK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/local_pll.sv"    -match "*'REFCLK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/local_pll.sv"    -match "*'CLKINTFB'"

// The edge clock bridge always selects CLK0.
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocking/clock_reset.sv"  -match "*'CLK1'"

// The sweep schedule counts the delay steps itself, so the tap limit flag
// of the delay cell is not used.
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/lane_rx.sv"          -match "*'CFLAG'"

// ----------------------------------------------------------------------
// Open outputs of project modules
// ----------------------------------------------------------------------
// Every waiver below is one output that the top level does not need, with
// the reason. The file and pin name are matched, so the waiver covers
// that pin on every instance in the file.

// Clock and reset block: the lanes take the count and its step, the
// trigger path takes its window start from word time, and the pair phase
// and window marks are measured by the clocking testbenches.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'core_window_start'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'pair_phase_left'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'pair_phase_right'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'window_mark_left'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'window_mark_right'"

// The command frame bit is read in the right gear domain (LANE_ALIGN of
// the command receiver), so its local copy is not used.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'frame_bit'"

// The core decodes L1A and its tag from the command word it reads in word
// time, and no unit takes the gear-domain command strobes.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'command_strobe'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'l1a'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'tag'"

// Input lanes: a data lane never requests a sweep restart, which only a
// command lane without a count does, and its words reach the core through
// the elastic buffer read port.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'restart_request'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'word_payload'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'word_parity_ok'"

// The merge unit numbers every pass from the core count.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'pass_window'"

// Unit flags that no register counts: they are checked in the merge and
// readout testbenches only.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'stream_error'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'late_header'"

// The readout lanes take the row stream inside the readout unit, and the
// ports serve its testbench.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'row_strobe'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'row_crossing'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'row_payload'"

// Register ports: core and gear registers are read without side effects,
// their read data following the address alone, and every gear register
// is read-only.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'core_bus_read'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'gear_left_bus_read'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'gear_left_bus_write'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'gear_left_bus_write_data'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'gear_right_bus_read'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'gear_right_bus_write'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/tsf_top.sv" -match "*'gear_right_bus_write_data'"

// The request engine's quiet time shows only through DROP_QUIET.
lint_off -rule PINCONNECTEMPTY -file "*rtl/control/control_unit.sv" -match "*'quiet'"
